# Clock drivers of the top whose loads see a slow edge, split where their loads lie apart.
#
# The clock tree of the top spreads some nets along the band: in the database before the ECO rounds of run
# top-eco-5, clkbuf_3_3_1_u_window\/_0781_ drove registers from x = 82 to 1,745 um, and clkbuf_5_14_0_u_ring\/_0035_
# drove two groups of ring_clk leaf buffers 600 um apart. The shared split (flow/lib/touch.tcl) cuts a leaf at its
# median, so that u_select/_12209_, 1 mm from the other five registers of its leaf, shared a driver placed among
# them (6.062 ns of insertion delay in flat timing); it takes registers only, so that a leaf with an antenna diode
# and every net of leaf buffers stayed whole; and the shared electrical repair then moved such drivers to the centre
# of their loads, where clknet_5_14_0_u_ring\/_0035_ was routed with 0.81 pF (3.15 ns of slew at the slow corner).
#
# Here a slow driver is cut where the larger of the two groups' bounding boxes (half perimeter) is smallest, with the
# loads ordered along the axis on which they spread most. A leaf of registers is always cut, as in the shared split.
# A driver of the tree's own buffers (clkbuf_*) is cut only where the loads form two groups, each within half the
# span of the whole net, so that the buffer's place moves from its input net to its output net and the loads'
# arrival stays about the same. Drivers of clock gates and of the delay line are left as they are. The driver
# keeps the group nearer to it; a twin on the same input net drives the other group; each stands at its group's
# centre. A driver away from loads that lie within 100 um (half perimeter) only moves to their centre. Antenna
# diodes go with the group of the load nearest to them. The shared electrical repair no longer moves any clock driver
# (repair_electrical in eco.tcl).

proc half_perimeter {loads} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc group_centre {loads} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# {near far span cut_span}: the loads cut in two where the larger group's half perimeter is smallest
proc best_cut {loads} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set best ""
    for {set cut 1} {$cut < [llength $loads]} {incr cut} {
        set near [lrange $loads 0 [expr {$cut - 1}]]
        set far [lrange $loads $cut end]
        set size [expr {max([half_perimeter $near], [half_perimeter $far])}]
        if {$best eq "" || $size < [lindex $best 3]} {
            set best [list $near $far [half_perimeter $loads] $size]
        }
    }
    return $best
}

proc split_slow_clock_drivers {limit} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    foreach driver [slow_clock_drivers $limit] {
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            puts "split: [$driver getName] is no buffer, left as is"
            continue
        }
        set output [[$driver findITerm X] getNet]
        set loads {}
        set diodes {}
        set kind registers
        foreach iterm [$output getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $driver} continue
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_antennanp* $master]} {
                lappend diodes [list {*}[$inst getLocation] $iterm]
                continue
            }
            lappend loads [list {*}[$inst getLocation] $iterm]
            if {[$inst findITerm Q] ne "NULL" && ![string match *gcp* $master]} continue
            if {[string match sg13g2_buf_* $master] && [string match clkbuf_* [$inst getName]]} {
                set kind buffers
                continue
            }
            set kind other
        }
        if {$kind eq "other" || [llength $loads] < 2} {
            puts "split: [$output getName] drives clock gates, the delay line or one load, left as is"
            continue
        }
        # a driver away from a compact group of loads only moves to their centre
        if {[half_perimeter $loads] <= 100 * $micron} {
            lassign [group_centre $loads] x y
            $driver setLocation [expr {int($x)}] [expr {int($y)}]
            $driver setPlacementStatus PLACED
            puts "split: [$driver getName] moved to its [llength $loads] loads"
            incr count
            continue
        }
        lassign [best_cut $loads] near far span size
        if {$kind eq "buffers" && $size > $span / 2} {
            puts [format "split: %s drives leaf buffers in no two groups (%.0f of %.0f um), left as is" \
                [$output getName] [expr {$size / $micron}] [expr {$span / $micron}]]
            continue
        }
        # the driver keeps the group nearer to it
        lassign [$driver getLocation] x y
        lassign [group_centre $near] near_x near_y
        lassign [group_centre $far] far_x far_y
        if {abs($far_x - $x) + abs($far_y - $y) < abs($near_x - $x) + abs($near_y - $y)} {
            lassign [list $far $near] near far
            lassign [list $far_x $far_y $near_x $near_y] near_x near_y far_x far_y
        }
        foreach diode $diodes {
            lassign $diode dx dy
            set to_near [tcl::mathfunc::min {*}[lmap load $near {expr {abs([lindex $load 0] - $dx) + abs([lindex $load 1] - $dy)}}]]
            set to_far [tcl::mathfunc::min {*}[lmap load $far {expr {abs([lindex $load 0] - $dx) + abs([lindex $load 1] - $dy)}}]]
            if {$to_far < $to_near} {
                lappend far $diode
            }
        }
        set index 1
        while {[$block findInst "[$driver getName]_twin$index"] ne "NULL" || [$block findNet "[$output getName]_twin$index"] ne "NULL"} {
            incr index
        }
        set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_twin$index"]
        set twin_net [odb::dbNet_create $block "[$output getName]_twin$index"]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        [$twin findITerm X] connect $twin_net
        foreach load $far {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $twin_net
        }
        $twin setLocation [expr {int($far_x)}] [expr {int($far_y)}]
        $twin setPlacementStatus PLACED
        $driver setLocation [expr {int($near_x)}] [expr {int($near_y)}]
        $driver setPlacementStatus PLACED
        puts [format "split: %s (%s) cut between %s and its twin, %d and %d loads, %.0f um of span to %.0f" \
            [$output getName] $kind [$driver getName] [llength $near] [llength $far] [expr {$span / $micron}] [expr {$size / $micron}]]
        incr count
    }
    return $count
}

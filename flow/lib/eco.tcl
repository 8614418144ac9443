# each net's pins with their instances' places, to find the nets that an edit touched
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set places {}
        foreach iterm [$net getITerms] {
            lappend places [list [$iterm getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# centre of a list of instances, in database units
proc instance_centre {insts} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# drivers of the clock nets whose register pins see more than limit ns of slew
proc slow_clock_drivers {limit} {
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] <= $limit} continue
        set net [get_nets -of_objects $pin]
        set output [get_pins -of_objects $net -filter "direction==output"]
        if {$output eq ""} continue
        set driver [sta::sta_to_db_inst [[lindex $output 0] instance]]
        if {$driver ni $drivers} {
            lappend drivers $driver
        }
    }
    return $drivers
}

# clock nets over the fanout limit, each load group behind a copy of the driver
proc clock_nets_over {max_fanout} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        if {[llength [$net getITerms]] > $max_fanout + 1} {
            lappend nets $net
        }
    }
    return $nets
}

proc split_clock_net {net max_fanout} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    }
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set per_group [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $per_group} {
        set group [lrange $loads $first [expr {$first + $per_group - 1}]]
        set name "[$driver getName]_split$first"
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set group_net [odb::dbNet_create $block "[$net getName]_split$first"]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $group_net
        }
        $buffer setLocation {*}[instance_centre [lmap load $group {[lindex $load 2] getInst}]]
        $buffer setPlacementStatus PLACED
    }
    puts "eco: [$net getName] split into $groups groups"
}

# Clock and electrical repair ahead of timing repair. A clock net over the fanout limit gets a buffer level that
# is the same for all its loads, and a leaf buffer whose registers see a slow edge moves to their centre. The
# static test nets are buffered at their ports and then by repair_design, which needs placement parasitics: trees
# built from the global routes loaded with the database stop on nets whose routes miss a pin (RSZ-0074).
proc repair_electrical {clock_slew_limit} {
    set block [ord::get_db_block]
    set slow_drivers [slow_clock_drivers $clock_slew_limit]
    foreach net [clock_nets_over 8] {
        split_clock_net $net 8
    }
    foreach driver $slow_drivers {
        set loads {}
        foreach iterm [[[$driver findITerm X] getNet] getITerms] {
            if {[$iterm getInst] ne $driver} {
                lappend loads [$iterm getInst]
            }
        }
        $driver setLocation {*}[instance_centre $loads]
        $driver setPlacementStatus PLACED
        puts "eco: [$driver getName] moved to its [llength $loads] loads"
    }
    estimate_parasitics -placement
    foreach port {scan_en test_mode} {
        if {[$block findInst ${port}_buffer] ne "NULL"} continue
        set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set micron [expr {double([$block getDbUnitsPerMicron])}]
        set location [list [expr {[$pin xCenter] / $micron}] [expr {[$pin yCenter] / $micron}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $port -location $location -buffer_name ${port}_buffer -net_name ${port}_tree
    }
    repair_design
}

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# Timing repair on the routed layout: the edited nets and those whose cells moved lose their wires, get new
# global routes and are routed again. Setup repair sizes and swaps pins only, since unbuffering and buffer trees
# from the global routes loaded with the database stop on nets whose routes miss a pin (RSZ-0074). Where a repair
# stops so all the same, the round goes on with what it did, and the timing reports show what is left. Given a
# clock slew limit, the round repairs the clock and electrical limits after setup, which runs on the extracted
# parasitics, and ahead of hold, which runs on placement estimates. Those read the lane's worst setup path about
# 0.1 ns better than extraction does.
proc repair_routed {hold_margin drc_report {clock_slew_limit ""}} {
    set block [ord::get_db_block]
    remove_fillers
    set before [net_pins]
    global_route -start_incremental
    if {[catch {repair_timing -setup -skip_last_gasp -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
        puts "eco: setup repair stopped, $message"
    }
    if {$clock_slew_limit ne ""} {
        repair_electrical $clock_slew_limit
    }
    if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
        puts "eco: hold repair stopped, $message"
    }
    detailed_placement
    set touched 0
    dict for {name places} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    global_route -end_incremental
    puts "eco: $touched nets to route again"
    route_in_detail $drc_report
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
}

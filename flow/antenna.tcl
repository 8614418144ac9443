# Antenna repair from the strict deck, run by flow/antenna.sh in two sessions:
#   MODE=def: the DEF of stage FROM, which antenna.sh streams to GDS and gives to checks/antenna_strict.sh
#   MODE=fix: each gate that the deck flags gets a diode beside it, or, for a gate inside a hardened lane, a buffer
#   beside the lane pin, so that the top's part of the net becomes short, or, for a gate inside one of the kit's
#   SRAMs, a diode beside the SRAM input pin that the layout joins to the gate; routed as an ECO, saved as 6_antenna
# OpenROAD's checker sees neither a gate inside a hardened lane nor a piece of a net that reaches its driver or
# diode only through a higher metal, and such gates broke the deck's ratio of 200 in run top-closure-2: 231.74 at a
# lane input whose top route ran 105 um of Metal2 before a via up to its diode and driver (the rows keep 7.56 um
# from the lane, and the router joined the diode there through Metal3), and 200.36 at a sg13g2_buf_1 inside the
# lane, sized down by the lane's recovery, whose net reached its driver through Metal5.
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/touch.tcl
set_thread_count $num_threads

set from $::env(FROM)
set work $out/antenna
load_stage $from slow

if {$::env(MODE) eq "def"} {
    write_def $work/$from.def
    exit
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# input pin of inst nearest to the flagged gate at x y (database units)
proc gate_pin {inst x y} {
    set best ""
    set best_distance 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    return $best
}

# input pin of a macro inst that the layout joins to the flagged gate at x y (um): the labels on the gate's net in
# the GDS that the deck read, inside the macro's outline and 2 um around it, that name a connected input of inst
proc traced_pin {inst x y} {
    global work from design dbu
    set box [$inst getBBox]
    set window [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sign {-1 -1 1 1} {
        format %.3f [expr {$value / double($dbu) + 2.0 * $sign}]}]
    set labels [exec $::env(PYTHON_EXE) flow/lib/antenna_pin.py $work/$from.gds $design $x $y {*}$window]
    set pins {}
    foreach label [split [string trim $labels] "\n"] {
        set iterm [$inst findITerm $label]
        if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != 1} {
        error "antenna: the gate at $x $y um in [$inst getName] is on [llength $pins] connected inputs (labels: $labels)"
    }
    return [lindex $pins 0]
}

# instance of block whose outline holds x y (database units), skipping fill and diodes
proc instance_at {block x y} {
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]
                && ![string match sg13g2_fill_* [[$inst getMaster] getName]]
                && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

# a diode on net, placed at x y (database units) for the legaliser to take to the nearest free site
set diodes 0
set buffers 0
proc add_diode {net x y} {
    global block diodes
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] strict_antenna_[incr diodes]]
    [$cell findITerm A] connect $net
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    puts "antenna: diode [$cell getName] on [$net getName] at [format %.2f [expr {$x / double($::dbu)}]] [format %.2f [expr {$y / double($::dbu)}]] um"
}

# a buffer that drives only the lane pin iterm, placed at x y (database units)
proc add_pin_buffer {iterm x y} {
    global buffers
    incr buffers
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin [$iterm getName]]] \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name strict_antenna_buffer_$buffers -net_name strict_antenna_net_$buffers
    puts "antenna: buffer strict_antenna_buffer_$buffers drives [$iterm getName] at [format %.2f [expr {$x / double($::dbu)}]] [format %.2f [expr {$y / double($::dbu)}]] um"
}

# just outside the edge of box nearest to the pin box, at the pin
proc beside_edge {box pin} {
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list [expr {[$box yMax] - $py}] top [expr {$py - [$box yMin]}] bottom \
        [expr {$px - [$box xMin]}] left [expr {[$box xMax] - $px}] right]
    set side [lindex [lsort -real -stride 2 $gaps] 1]
    set margin [expr {round(0.5 * $::dbu)}]
    switch $side {
        top { return [list $px [expr {[$box yMax] + $margin}]] }
        bottom { return [list $px [expr {[$box yMin] - round(4.0 * $::dbu)}]] }
        left { return [list [expr {[$box xMin] - round(2.0 * $::dbu)}] $py] }
        right { return [list [expr {[$box xMax] + $margin}] $py] }
    }
}

set markers [split [string trim [exec $::env(PYTHON_EXE) flow/lib/antenna_markers.py $work/deck/antenna.lyrdb]] "\n"]
puts "antenna: [llength $markers] flagged gates in the strict deck's report of $from"

# the hardened lane's database, to name the gate behind a mark inside a lane instance
set lane_block ""
if {[info exists ::env(LANE_ODB)]} {
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $::env(LANE_ODB)
    set lane_block [[$lane_db getChip] getBlock]
}

set fixes {}
set left 0
foreach marker $markers {
    lassign $marker cell x y ratio rules
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    if {$cell ne $design} {
        # inside a hardened cell: the level that builds it repairs it
        puts "antenna: gate at $x $y um in $cell ($ratio) is left to $cell's own stage"
        incr left
        continue
    }
    set inst [instance_at $block $px $py]
    if {$inst eq ""} {
        error "antenna: no instance at $x $y um for a flagged gate ($ratio)"
    }
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        # a gate inside one of the kit's SRAMs, whose inputs lie on its edge: a diode just outside the edge at the
        # input pin that the SRAM's own wiring joins to the gate, traced in the stage's GDS (flow/lib/antenna_pin.py)
        set pin [traced_pin $inst $x $y]
        set net [$pin getNet]
        dict set fixes [$net getName] [concat [list add_diode $net] [beside_edge [$inst getBBox] [$pin getBBox]]]
        puts [format "antenna: %s/%s (gate inside the SRAM, %.2f) on %s" [$inst getName] [[$pin getMTerm] getName] $ratio [$net getName]]
    } elseif {[[$inst getMaster] isBlock]} {
        # a lane's gate on a net across its edge: the diode goes at the lane pin, on the top's net
        if {$lane_block eq "" || [[$inst getMaster] getName] ne [$lane_block getName]} {
            error "antenna: flagged gate at $x $y um inside [$inst getName], whose database is not given"
        }
        if {[$inst getOrient] ne "R0"} {
            error "antenna: [$inst getName] is placed [$inst getOrient]; only R0 is mapped"
        }
        lassign [$inst getLocation] ox oy
        set inner [instance_at $lane_block [expr {$px - $ox}] [expr {$py - $oy}]]
        if {$inner eq ""} {
            error "antenna: no cell of [$lane_block getName] at $x $y um in [$inst getName]"
        }
        set pin [gate_pin $inner [expr {$px - $ox}] [expr {$py - $oy}]]
        set bterms [[$pin getNet] getBTerms]
        if {![llength $bterms]} {
            puts "antenna: gate [$inner getName]/[[$pin getMTerm] getName] in [$inst getName] ($ratio) is on no lane pin, left to the lane"
            incr left
            continue
        }
        foreach bterm $bterms {
            set iterm [$inst findITerm [$bterm getName]]
            set net [$iterm getNet]
            dict set fixes [$iterm getName] [concat [list add_pin_buffer $iterm] [beside_edge [$inst getBBox] [$iterm getBBox]]]
            puts [format "antenna: %s/%s (%s in the lane, %.2f) on %s" [$inst getName] [$bterm getName] \
                [$inner getName] $ratio [$net getName]]
        }
    } else {
        set pin [gate_pin $inst $px $py]
        if {$pin eq ""} {
            error "antenna: [$inst getName] at $x $y um has no connected input"
        }
        set net [$pin getNet]
        dict set fixes [$net getName] [concat [list add_diode $net] [$inst getLocation]]
        puts [format "antenna: %s/%s (%.2f) on %s" [$inst getName] [[$pin getMTerm] getName] $ratio [$net getName]]
    }
}

if {[dict size $fixes]} {
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    dict for {name fix} $fixes {
        {*}$fix
    }
    route_edits $before $out/reports/antenna_drc.rpt
}
puts "antenna: $diodes diodes and $buffers lane pin buffers placed, $left flagged gates left to a hardened cell's stage"
check_supplies 1
report_cells $out/reports/cells.txt "final"
report_design_area

save_stage 6_antenna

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
    buffer_scan_ports
    foreach port {scan_en test_mode} {
        if {[$block findInst ${port}_buffer] ne "NULL"} continue
        set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set micron [expr {double([$block getDbUnitsPerMicron])}]
        set location [list [expr {[$pin xCenter] / $micron}] [expr {[$pin yCenter] / $micron}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $port -location $location -buffer_name ${port}_buffer -net_name ${port}_tree
    }
    repair_design
}

# Useful skew at the capture register of a failing setup path: a buffer or delay cell on its clock pin alone, where
# its own output paths and the hold check at its input have room for the delay. Returns the count of registers
# delayed. Each delay is judged from the slacks loaded, and the next round's extraction measures it.
proc capture_skew {margin} {
    set delayed 0
    # the paths are read before any edit, since an edit frees them
    set failing {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
        lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach endpoint $failing {
        lassign $endpoint name slack
        if {![string match */D $name]} continue
        set pin [get_pins $name]
        set base [string range $name 0 end-2]
        set clock_pin [get_pins -quiet $base/CLK]
        set output_pin [get_pins -quiet $base/Q]
        if {$clock_pin eq "" || $output_pin eq ""} continue
        set need [expr {$margin - $slack}]
        set room [expr {min([get_property $output_pin slack_max], [get_property $pin slack_min]) - 0.1}]
        # about 0.12 ns for the buffer and 0.32 ns for the delay cell, each driving one clock pin at the slow corner
        set cell [expr {$need <= 0.1 ? "sg13g2_buf_1" : "sg13g2_dlygate4sd1_1"}]
        set delay [expr {$need <= 0.1 ? 0.12 : 0.32}]
        if {$need > 0.3 || $delay > $room} {
            puts "eco: no useful skew at $base, [format %.3f $need] ns needed and [format %.3f $room] ns free"
            continue
        }
        set inst [[sta::sta_to_db_pin $clock_pin] getInst]
        set block [ord::get_db_block]
        set micron [expr {double([$block getDbUnitsPerMicron])}]
        set location [lmap coordinate [$inst getLocation] {expr {$coordinate / $micron}}]
        set label [string map {/ _ . _ [ _ ] _} $base]
        insert_buffer -buffer_cell $cell -load_pins $clock_pin -location $location -buffer_name skew_$label -net_name skew_${label}_clock
        puts "eco: $base clocked later by a $cell, [format %.3f $need] ns needed and [format %.3f $room] ns free"
        incr delayed
    }
    return $delayed
}

# Nets whose extracted wires break a slew or capacitance limit, read from the violator report: the placement
# estimates that repair_design buffers by see these wires short, since they detour round an SRAM.
proc electrical_violator_nets {} {
    set file [file join $::out reports eco_violators.txt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set nets {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {![string match "*(VIOLATED)" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin ne ""} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        } else {
            set bterm [[ord::get_db_block] findBTerm [lindex $line 0]]
            if {$bterm eq "NULL"} {
                error "eco: no pin or port for the violator line '$line'"
            }
            set net [$bterm getNet]
        }
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    close $channel
    return $nets
}

# a strong buffer beside the driver of each such net, so that the driver sees a short stub and the buffer the wire
proc buffer_violator_nets {} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    foreach net [electrical_violator_nets] {
        if {[$net getSigType] eq "CLOCK"} continue
        set name [$net getName]
        set driver ""
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { set load $iterm }
        }
        if {$driver ne ""} {
            lassign [$driver getAvgXY] found x y
            if {!$found} {
                lassign [[$driver getInst] getLocation] x y
            }
            set from [[$driver getInst] getName]
        } elseif {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
            set from "port [[lindex [$net getBTerms] 0] getName]"
        } else {
            puts "eco: $name has no driver to buffer at"
            continue
        }
        if {$load eq ""} {
            puts "eco: $name has no load pin"
            continue
        }
        set sta_net [get_nets -of_objects [sta::find_pin [$load getName]]]
        set label "elec_[incr count]"
        insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
            -buffer_name ${label} -net_name ${label}_net
        puts "eco: $name buffered at its driver, $from"
    }
    return $count
}

# A buffer between each scan port and its logic: the chains are stitched after the flow buffers its ports, so a
# chain's first scan input and last output reach flops directly.
proc buffer_scan_ports {} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        set logic 0
        foreach iterm [$net getITerms] {
            if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
        }
        if {!$logic} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]]
        set label "port_buffer_[incr count]"
        if {[$bterm getIoType] eq "OUTPUT"} {
            # the buffer drives the port alone, and the chain's last flop keeps its other loads
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports $name] -location $location \
                -buffer_name $label -net_name ${label}_net
        } else {
            set sta_net [get_nets -of_objects [sta::find_pin [[lindex [$net getITerms] 0] getName]]]
            insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -location $location -buffer_name $label -net_name ${label}_net
        }
        puts "eco: $name buffered at its port"
    }
    return $count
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
    capture_skew 0.05
    if {[catch {repair_timing -setup -skip_last_gasp -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
        puts "eco: setup repair stopped, $message"
    }
    # hold first on the extracted parasitics too: on placement estimates, hold repair found nothing where the
    # extracted lane missed hold by 16 ps at input ports (run lane-eco-4)
    if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
        puts "eco: hold repair on the extracted parasitics stopped, $message"
    }
    if {$clock_slew_limit ne ""} {
        # on the extracted parasitics, which repair_electrical then replaces by placement estimates
        buffer_violator_nets
        repair_electrical $clock_slew_limit
        # repair_design sizes its fanout buffers for placement estimates, and a buf_1 driving 9 clock gates
        # across the lane cost 0.9 ns: the new buffers are sized for setup on the same estimates
        if {[catch {repair_timing -setup -skip_last_gasp -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
            puts "eco: setup repair after the electrical repair stopped, $message"
        }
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

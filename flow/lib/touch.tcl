# SRAM outputs whose extracted load is within a fraction of their 64 fF limit, each net with one reader. A buffer
# beside the pin takes the wire, since the macro pins sit at the edge and the reading register can lie across a
# channel; the read paths have over 1.5 ns to spare.
proc macro_outputs_near_limit {limit} {
    set nets {}
    set_max_capacitance $limit [current_design]
    set file [file join $::out reports touch_macro_loads.txt]
    report_check_types -max_capacitance -violators > $file
    set_max_capacitance 1.0 [current_design]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {![string match "*(VIOLATED)" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
    }
    close $channel
    return $nets
}

proc buffer_at_driver {nets cell prefix} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set count 0
    foreach net $nets {
        set driver ""
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { set load $iterm }
        }
        if {$driver eq "" || $load eq ""} {
            error "touch: [$net getName] has no driver or no load"
        }
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            lassign [[$driver getInst] getLocation] x y
        }
        set label "${prefix}_[incr count]"
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [sta::find_pin [$load getName]]] \
            -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name $label -net_name ${label}_net
        puts "touch: [$net getName] buffered at [$driver getName]"
    }
    return $count
}

# A clock buffer whose loads see a slow edge gets a twin on the same input net, and each drives the half of the
# loads on its side from their centre. Moving one driver to the centre of loads spread over hundreds of microns
# left 227 ps at the slow corner (run lane-eco-6); a buffer level under it would delay those registers instead.
proc split_slow_clock_drivers {limit} {
    set block [ord::get_db_block]
    set count 0
    foreach driver [slow_clock_drivers $limit] {
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            puts "touch: [$driver getName] is no buffer, left as is"
            continue
        }
        set output [[$driver findITerm X] getNet]
        set loads {}
        set registers 1
        foreach iterm [$output getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $driver} continue
            lappend loads [list {*}[$inst getLocation] $iterm]
            if {[$inst findITerm Q] eq "NULL" || [string match *gcp* [[$inst getMaster] getName]]} {
                set registers 0
            }
        }
        # leaves only: a twin in a delay chain or ahead of clock gates moved whole branches (1.16 ns of skew)
        if {!$registers || [llength $loads] < 2} continue
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set loads [lsort -integer -index $axis $loads]
        set half [expr {[llength $loads] / 2}]
        set near [lrange $loads 0 [expr {$half - 1}]]
        set far [lrange $loads $half end]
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
        $twin setLocation {*}[instance_centre [lmap load $far {[lindex $load 2] getInst}]]
        $twin setPlacementStatus PLACED
        $driver setLocation {*}[instance_centre [lmap load $near {[lindex $load 2] getInst}]]
        $driver setPlacementStatus PLACED
        puts "touch: [$output getName] split between [$driver getName] and its twin, [llength $near] and [llength $far] loads"
        incr count
    }
    return $count
}

# the edits' nets routed again on the routed database, as in an ECO round
proc route_edits {before drc_report} {
    set block [ord::get_db_block]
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
    puts "touch: $touched nets to route again"
    route_in_detail $drc_report
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
}

# Port registers clocked later than the mean of all port registers by more than limit ns at the slow corner. The
# ECO's useful skew delayed a lane port register behind a delay cell, and the tree's later edits took it to 0.503
# ns after the mean against sign-off's 0.5 (run lane-touch-1).
proc late_port_registers {limit} {
    set clock_pins {}
    foreach port [all_inputs -no_clocks] {
        foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne ""} { dict set clock_pins [get_full_name $clock_pin] 1 }
        }
    }
    foreach port [all_outputs] {
        foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne ""} { dict set clock_pins [get_full_name $clock_pin] 1 }
        }
    }
    set arrivals [dict create]
    foreach name [dict keys $clock_pins] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne ""} { dict set arrivals $name $arrival }
    }
    if {![dict size $arrivals]} {
        error "touch: no port register found"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts [format "touch: %d port registers, mean clock arrival %.3f ns" [dict size $arrivals] $mean]
    return [dict keys [dict filter $arrivals script {name arrival} {expr {$arrival - $mean > $limit}}]]
}

# a useful-skew delay cell ahead of such a register becomes a buffer
proc shorten_skew_cells {clock_pins} {
    set count 0
    foreach name $clock_pins {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
        set cell [get_cells -of_objects $driver]
        if {![string match sg13g2_dlygate* [get_property $cell ref_name]]} {
            puts "touch: $name is late without a delay cell"
            continue
        }
        replace_cell $cell sg13g2_buf_1
        puts "touch: [get_full_name $cell] ahead of $name made a sg13g2_buf_1"
        incr count
    }
    return $count
}

# Hold cells on paths with less than slack ns of setup slack become the shortest delay cell that keeps margin ns
# of hold slack through them. Each trial swap is timed, since the cells' delays depend on their loads, and cells
# in series share that slack.
proc trade_hold_cells {margin {slack 0.0}} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $slack] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"
                    && [string match sg13g2_dlygate* [get_property [get_cells -of_objects $pin] ref_name]]} {
                dict set cells [get_full_name $pin] 1
            }
        }
    }
    set order {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set count 0
    foreach name [dict keys $cells] {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        foreach shorter [lrange $order 0 [expr {[lsearch $order $master] - 1}]] {
            replace_cell $cell $shorter
            if {[get_property $pin slack_min] > $margin} {
                puts "touch: [get_full_name $cell] ($master) made a $shorter"
                incr count
                break
            }
            replace_cell $cell $master
        }
    }
    return $count
}

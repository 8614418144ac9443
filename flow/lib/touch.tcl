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
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $driver} {
                lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
            }
        }
        if {[llength $loads] < 2} continue
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set loads [lsort -integer -index $axis $loads]
        set half [expr {[llength $loads] / 2}]
        set near [lrange $loads 0 [expr {$half - 1}]]
        set far [lrange $loads $half end]
        set name "[$driver getName]_twin"
        set twin [odb::dbInst_create $block [$driver getMaster] $name]
        set twin_net [odb::dbNet_create $block "[$output getName]_twin"]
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

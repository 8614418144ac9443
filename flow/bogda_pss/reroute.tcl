source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
set_thread_count $num_threads

set report $out/reports/reroute_drc.rpt

# Gate pins whose cumulative antenna ratio on some layer is above fraction of the rule's, from check_antennas'
# verbose report, as a list of net and pin names
proc marginal_antenna_pins {fraction report} {
    check_antennas -verbose -report_file $report
    set pins {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Net: (.+)$} $line - net]} continue
        if {[regexp {^Pin: +(\S+)} $line - pin]} continue
        if {[regexp {^Cumulative area ratio: +([0-9.]+)$} $line - ratio]} continue
        if {[regexp {^Required ratio: +([0-9.]+) \(Cumulative area\)} $line - required]
                && $required > 0 && $ratio > $fraction * $required && ![dict exists $pins $pin]} {
            dict set pins $pin $net
            puts [format "reroute: %s on %s at %.2f of %.0f" $pin $net $ratio $required]
        }
    }
    close $channel
    if {![info exists net]} {
        error "reroute: no net in $report"
    }
    return $pins
}

# Diodes on pins near the antenna limit, in a session of its own (see detail_route.tcl). The strict antenna deck
# read 200.58 on u_ingress/net13306, where check_antennas read 199.99 against 200 (run top-touch-1), and
# repair_antennas -ratio_margin 5 added no diode there.
if {[info exists ::env(ANTENNA_ROUND)]} {
    load_stage 6_reroute_routed slow
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set pins [marginal_antenna_pins 0.95 $out/reports/reroute_antenna_ratios.txt]
    set before [net_pins]
    global_route -start_incremental
    set count 0
    dict for {pin name} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set net [$block findNet $name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "reroute: $pin on $name not found"
        }
        set label antenna_margin_[incr count]
        set cell [odb::dbInst_create $block $diode $label]
        [$cell findITerm A] connect $net
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
    }
    puts "reroute: $count diodes near the antenna limit"
    detailed_placement
    dict for {name places} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_in_detail $report
    file delete $out/reports/reroute_antenna_ratios.txt
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_supplies 1
    save_stage 6_reroute
    exit
}

# nets whose guides run over twice their pin box and at least min_excess um more
proc detoured_nets {min_excess} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set length 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
        set box [$net getTermBBox]
        set span [expr {[$box dx] + [$box dy]}]
        if {$length > 2 * $span && $length - $span > $min_excess * $micron} {
            puts [format "reroute: %s, %.0f um of guides for %.0f um of pins" [$net getName] \
                [expr {$length / $micron}] [expr {$span / $micron}]]
            lappend nets $net
        }
    }
    return $nets
}

# Scan outputs held low while test_mode is 0, so that the chain ends' unreset flops never reach them. Each port
# keeps a buffer of its own after the gate.
proc gate_scan_outputs {gate_cell port_cell enable_cell group} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm test_mode] getNet]
    set top [[$block getCoreArea] yMax]
    set gates {}
    foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
            expr {[string match {scan_out\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
        set net [[$block findBTerm $port] getNet]
        regexp {\[([0-9]+)\]} $port - index
        set chain [odb::dbNet_create $block scan_chain_end_$index]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $chain
        }
        set gated [odb::dbNet_create $block scan_out_gated_$index]
        set gate [odb::dbInst_create $block [$db findMaster $gate_cell] scan_out_gate_$index]
        [$gate findITerm A] connect $chain
        [$gate findITerm X] connect $gated
        set buffer [odb::dbInst_create $block [$db findMaster $port_cell] scan_out_buffer_$index]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $net
        set x [[[$block findBTerm $port] getBBox] xMin]
        $gate setLocation $x [expr {$top - 20000}]
        $buffer setLocation $x [expr {$top - 10000}]
        foreach inst [list $gate $buffer] {
            $inst setPlacementStatus PLACED
        }
        lappend gates $gate
    }
    if {![llength $gates]} {
        error "reroute: no scan_out port found"
    }

    # test_mode's input buffer already drives the test enables, so the gates get buffers of their own
    for {set first 0} {$first < [llength $gates]} {incr first $group} {
        set members [lrange $gates $first [expr {$first + $group - 1}]]
        set label scan_out_enable_[expr {$first / $group}]
        set buffer [odb::dbInst_create $block [$db findMaster $enable_cell] $label]
        set net [odb::dbNet_create $block ${label}_net]
        [$buffer findITerm A] connect $enable
        [$buffer findITerm X] connect $net
        foreach gate $members {
            [$gate findITerm B] connect $net
        }
        $buffer setLocation {*}[instance_centre $members]
        $buffer setPlacementStatus PLACED
    }
    puts "reroute: [llength $gates] scan outputs gated by test_mode"
}

load_stage 6_final slow
remove_fillers
set before [net_pins]

# The ECO's incremental global route took some long nets round the lanes through the channels and along the
# die's south edge (4.7 mm of wire for 1.0 mm of pins on a clock net of u_select, 1.44 ns at its twin, run
# top-touch-1). Routed again in a new session, the same nets took direct paths. Each gets one load disconnected
# before the incremental route starts, since a net whose pins stay as they were is not routed again.
set detoured [detoured_nets 500]
set held {}
foreach net $detoured {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            lappend held $iterm $net
            break
        }
    }
}
global_route -start_incremental
foreach {iterm net} $held {
    $iterm connect $net
    odb::dbWire_destroy [$net getWire]
}
puts "reroute: [llength $detoured] detoured nets to route again"

gate_scan_outputs sg13g2_and2_1 sg13g2_buf_4 sg13g2_buf_2 8

detailed_placement
set touched 0
dict for {name places} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
global_route -end_incremental
puts "reroute: $touched changed nets to route"
route_in_detail $report
save_stage 6_reroute_routed

exec env ANTENNA_ROUND=1 [info nameofexecutable] -exit -no_init -threads $num_threads [info script] >@stdout 2>@stderr
file delete $out/6_reroute_routed.odb

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc move_iterm {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# every flop to its scan twin, scan enables to scan_en and clock gate test enables to test_mode
proc insert_scan {} {
    scan_replace
    set scan_en [port_net scan_en]
    set test_mode [port_net test_mode]
    set flops 0
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dfrb* $master]} {
            error "flop [$inst getName] ($master) has no scan twin"
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            move_iterm [$inst findITerm SCE] $scan_en
            incr flops
        } elseif {[string match sg13g2_slgcp_* $master]} {
            move_iterm [$inst findITerm SCE] $test_mode
            incr gates
        }
    }
    remove_dangling_ties
    puts "scan: $flops scan flops on scan_en, $gates clock gates on test_mode"
}

# a snake over 30 um columns, west to east, that starts and ends at the north
proc snake_order {insts} {
    set column_width [expr {int(30.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set west [tcl::mathfunc::min {*}[lmap inst $insts {lindex [$inst getLocation] 0}]]
    set columns {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend columns [expr {($x - $west) / $column_width}] [list $y $inst]
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set upward [expr {!$upward}]
        set sorted [lsort -integer -index 0 [dict get $columns $column]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}[lmap entry $sorted {lindex $entry 1}]
    }
    return $order
}

# equal shares of the flops in west to east order
proc split_by_x {insts parts} {
    set sorted [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]]
    set size [expr {([llength $sorted] + $parts - 1) / $parts}]
    set shares {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend shares [lmap entry [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $entry 1}]
    }
    return $shares
}

# each flop's scan input from the net before it; returns the last flop's output net
proc link_chain {net insts} {
    foreach inst $insts {
        move_iterm [$inst findITerm SCD] $net
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            set q_net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
            $q connect $q_net
        }
        set net [$q getNet]
    }
    return $net
}

# a latch open while the launching clock is low, so that the next segment sees the data half a cycle later
proc add_lockup {name net launcher} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [$launcher getLocation] x y
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_reset_b]
    set q_net [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$launcher findITerm CLK] getNet]
    [$latch findITerm Q] connect $q_net
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $q_net
}

# the scan output is never taken from a synchronizer's first stage, so a chain ends on the last other flop
proc last_not_synchronizer {order sync_pattern} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $sync_pattern [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
        error "a scan chain holds only synchronizer flops"
    }
    if {$index != $last} {
        set tail [lindex $order $index]
        set order [linsert [lreplace $order $index $index] end $tail]
    }
    return $order
}

# block chains by location: equal bands from west to east, each a snake
proc stitch_scan_chains {chains max_length sync_pattern} {
    set block [ord::get_db_block]
    set ports [llength [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*\]} [$bterm getName]] ? 1 : [continue]}}]]
    if {$ports != $chains} {
        error "the block has $ports scan inputs for $chains chains"
    }
    set chain 0
    foreach band [split_by_x [scan_flops] $chains] {
        if {[llength $band] > $max_length} {
            error "scan chain $chain holds [llength $band] flops, over $max_length"
        }
        set order [last_not_synchronizer [snake_order $band] $sync_pattern]

        set net [link_chain [port_net "scan_in\[$chain\]"] $order]
        set out [$block findBTerm "scan_out\[$chain\]"]
        $out disconnect
        $out connect $net
        puts "scan chain $chain: [llength $order] flops"
        incr chain
    }
    remove_dangling_ties
}

# Top chains. A scan input that feeds a lane chain carries a segment of the top's clk flops from above that lane, a
# lockup latch and then the lane chain. The other scan inputs each carry a segment of the ring_clk flops to their
# scan output. Segments are shares of their clock's flops from west to east.
proc stitch_partition_chains {partition max_length sync_pattern} {
    set block [ord::get_db_block]
    set lane_pins {}
    foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $partition ? [list [$inst getName] $inst] : [continue]}
    }]] {
        set inst [lindex $inst 1]
        foreach iterm [lsort -dictionary -index 0 [lmap iterm [$inst getITerms] {
            expr {[string match {scan_in\[*\]} [[$iterm getMTerm] getName]] ? [list [[$iterm getMTerm] getName] $iterm] : [continue]}
        }]] {
            lappend lane_pins [lindex $iterm 1]
        }
    }
    set lane_ports [lmap iterm $lane_pins {source_port $iterm}]
    set free_ports {}
    foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
        if {[string match {scan_in\[*\]} $bterm] && $bterm ni $lane_ports} {
            lappend free_ports $bterm
        }
    }

    set domains {}
    foreach inst [scan_flops] {
        dict lappend domains [source_port [$inst findITerm CLK]] $inst
    }
    if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
        error "top flops are clocked from [lsort [dict keys $domains]], clk and ring_clk expected"
    }
    set core_segments [split_by_x [dict get $domains clk] [llength $lane_pins]]
    set ring_segments [split_by_x [dict get $domains ring_clk] [llength $free_ports]]

    set chain 0
    foreach lane_pin $lane_pins port $lane_ports segment $core_segments {
        if {![string match {scan_in\[*\]} $port]} {
            error "[[$lane_pin getInst] getName]/[[$lane_pin getMTerm] getName] is not fed by a scan input"
        }
        if {[llength $segment] > $max_length} {
            error "scan chain from $port holds [llength $segment] top flops, over $max_length"
        }
        set net [$lane_pin getNet]
        $lane_pin disconnect
        set order [snake_order $segment]
        set net [link_chain $net $order]
        set net [add_lockup "scan_lockup_$chain" $net [lindex $order end]]
        $lane_pin connect $net
        puts "scan chain from $port: [llength $order] clk flops, then [[$lane_pin getInst] getName]/[[$lane_pin getMTerm] getName]"
        incr chain
    }

    foreach port $free_ports segment $ring_segments {
        if {[llength $segment] > $max_length} {
            error "scan chain from $port holds [llength $segment] top flops, over $max_length"
        }
        set order [last_not_synchronizer [snake_order $segment] $sync_pattern]
        set net [link_chain [port_net $port] $order]
        set out [$block findBTerm [string map {scan_in scan_out} $port]]
        $out disconnect
        $out connect $net
        puts "scan chain from $port: [llength $order] ring_clk flops"
    }
    remove_dangling_ties
}

# the port that drives a pin, traced back through buffers, inverters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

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

# chains by location: equal bands from west to east, each a snake over columns that starts and ends at the north
proc stitch_scan_chains {chains max_length sync_pattern} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set per_chain [expr {($total + $chains - 1) / $chains}]
    if {$per_chain > $max_length} {
        error "$total flops need chains of $per_chain, over $max_length"
    }
    set column_width [expr {int(30.0 * [$block getDbUnitsPerMicron])}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set west [lindex $band 0 0]
        set columns {}
        foreach flop $band {
            dict lappend columns [expr {([lindex $flop 0] - $west) / $column_width}] $flop
        }
        set order {}
        set upward 1
        foreach column [lsort -integer [dict keys $columns]] {
            set upward [expr {!$upward}]
            set sorted [lsort -integer -index 1 [dict get $columns $column]]
            if {!$upward} {
                set sorted [lreverse $sorted]
            }
            lappend order {*}[lmap flop $sorted {lindex $flop 2}]
        }

        # the scan output is never taken from a synchronizer's first stage
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![string match $sync_pattern [[lindex $order $index] getName]]} break
        }
        if {$index < 0} {
            error "scan chain $chain holds only synchronizer flops"
        }
        if {$index != $last} {
            set tail [lindex $order $index]
            set order [linsert [lreplace $order $index $index] end $tail]
        }

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            move_iterm [$inst findITerm SCD] $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $q connect $net
            }
            set previous [$q getNet]
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        $out disconnect
        $out connect $previous
        puts "scan chain $chain: [llength $order] flops"
    }
    remove_dangling_ties
}

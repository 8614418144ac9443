proc fail {reason} {
    puts "scan_chains: FAIL, $reason"
    exit 1
}

foreach name {TOP_NETLIST LANE_NETLIST CHAINS} {
    if {![info exists ::env($name)]} {
        fail "set $name"
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef]
foreach file [concat $lefs $::env(TOP_NETLIST) $::env(LANE_NETLIST)] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# both levels, flattened into one block
foreach lef $lefs {
    read_lef $lef
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bogda_pss
set block [ord::get_db_block]

# a net that buffers carry from the test_mode port
proc from_test_mode {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "test_mode"} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# the sinks that carry a chain on from a net, found through buffers, inverters, lockup latches and AND gates that
# test_mode opens: scan inputs of flops and scan outputs of the block, each with the number of inversions on the way
proc chain_sinks {net} {
    set sinks {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend sinks [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [regexp {^sg13g2_sdf} $master]} {
                lappend sinks [list flop $inst $inverted]
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
                lappend queue [[$inst findITerm X] getNet] $inverted
            } elseif {$pin eq "A" && [regexp {^sg13g2_(inv|clkinv)} $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {$pin eq "D" && [regexp {^sg13g2_dl} $master]} {
                lappend queue [[$inst findITerm Q] getNet] $inverted
            } elseif {$pin eq "A" && [regexp {^sg13g2_and2} $master] && [from_test_mode [[$inst findITerm B] getNet]]} {
                lappend queue [[$inst findITerm X] getNet] $inverted
            }
        }
        set queue [lmap item $queue {expr {$item eq "NULL" ? [continue] : $item}}]
    }
    return $sinks
}

set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $inputs] != 16} {
    fail "[llength $inputs] scan inputs, 16 expected"
}
set flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        incr flops
    }
}

# each scan input followed to its scan output
set lines {}
set chained 0
set limit [llength [$block getInsts]]
foreach input $inputs {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set inverted 0
    while 1 {
        if {$net eq "NULL"} {
            fail "chain from $input ends on an unconnected pin after $length flops"
        }
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            fail "chain from $input reaches [llength $sinks] chain sinks on net [$net getName] after $length flops"
        }
        lassign [lindex $sinks 0] kind object parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            break
        }
        incr length
        if {$length > $limit} {
            fail "chain from $input runs in a loop"
        }
        set net [[$object findITerm Q] getNet]
    }
    if {$object ne [string map {scan_in scan_out} $input]} {
        fail "chain from $input ends at $object"
    }
    puts "scan_chains: $input to $object, $length flops[expr {$inverted ? ", inverted" : ""}]"
    lappend lines [format %08x [expr {($inverted << 31) | $length}]]
    incr chained $length
}
if {$chained != $flops} {
    fail "$chained of $flops flops are on a chain"
}

set channel [open $::env(CHAINS) w]
puts $channel [join $lines \n]
close $channel
puts "scan_chains: 16 chains hold all $flops flops"

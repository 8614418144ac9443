set failures {}
set passes 0

proc fail {reason} {
    puts "floorplan: FAIL, $reason"
    exit 1
}

proc result {name ok message} {
    if {$ok} {
        puts "floorplan: ok    $name: $message"
        incr ::passes
    } else {
        puts "floorplan: MISS  $name: $message"
        lappend ::failures $name
    }
}

# the first few items of a list, for a message
proc listed {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# flow settings are plain variables, read in an interpreter of their own
proc flow_settings {block_name names} {
    set file flow/$block_name/setup.tcl
    if {![file exists $file]} {
        fail "missing $file"
    }
    set child [interp create]
    if {[catch {$child eval [list source $file]} message]} {
        fail "cannot read $file: $message"
    }
    set settings {}
    foreach name $names {
        if {![$child eval [list info exists $name]]} {
            fail "$file sets no $name"
        }
        dict set settings $name [$child eval [list set $name]]
    }
    interp delete $child
    return $settings
}

proc die_edges {box} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    return $edges
}

proc port_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        lappend boxes {*}[$bpin getBoxes]
    }
    return $boxes
}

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

# the sinks that carry a chain on from a net: scan inputs of flops, a lane's scan input and scan outputs of the
# block, found through buffers, inverters, lockup latches and AND gates that test_mode opens
proc chain_sinks {net partition} {
    set sinks {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend sinks [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_flop $inst]} {
                lappend sinks [list flop $inst]
            } elseif {$master eq $partition && [string match {scan_in\[*\]} $pin]} {
                lappend sinks [list lane $iterm]
            } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master] && $pin eq "A"} {
                foreach output {X Y} {
                    set next [$inst findITerm $output]
                    if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                        lappend queue [$next getNet]
                    }
                }
            } elseif {[regexp {^sg13g2_dl} $master] && $pin eq "D" && [[$inst findITerm Q] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm Q] getNet]
            } elseif {[regexp {^sg13g2_and2} $master] && $pin eq "A" && [from_test_mode [[$inst findITerm B] getNet]]
                    && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $sinks
}

# each scan input followed to a scan output: a list of {input output flops lane_flops}
proc trace_chains {block partition lane_lengths} {
    set chains {}
    set limit [llength [$block getInsts]]
    foreach bterm [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {
        expr {[string match {scan_in\[*\]} [$bterm getName]] ? [list [$bterm getName] $bterm] : [continue]}
    }]] {
        lassign $bterm input bterm
        set net [$bterm getNet]
        set flops 0
        set lane_flops 0
        set output ""
        while {$net ne "NULL"} {
            if {$flops > $limit} {
                lappend chains [list $input "" $flops $lane_flops "chain runs in a loop"]
                break
            }
            set sinks [chain_sinks $net $partition]
            if {[llength $sinks] != 1} {
                lappend chains [list $input "" $flops $lane_flops "[llength $sinks] chain sinks on net [$net getName]"]
                break
            }
            lassign [lindex $sinks 0] kind object
            if {$kind eq "port"} {
                set output [$object getName]
                lappend chains [list $input $output $flops $lane_flops ""]
                break
            } elseif {$kind eq "flop"} {
                incr flops
                set net [[$object findITerm Q] getNet]
            } else {
                set pin [[$object getMTerm] getName]
                regexp {\[(\d+)\]} $pin -> index
                incr lane_flops [lindex $lane_lengths $index]
                set net [[[$object getInst] findITerm "scan_out\[$index\]"] getNet]
            }
        }
        if {$net eq "NULL"} {
            lappend chains [list $input "" $flops $lane_flops "chain ends on an unconnected pin"]
        }
    }
    return $chains
}

# database and block
foreach name {BLOCK ODB} {
    if {![info exists ::env($name)]} {
        fail "set $name (the block name and its database)"
    }
}
set block_name $::env(BLOCK)
set odb $::env(ODB)
if {$block_name ni {pss_lane bogda_pss}} {
    fail "unknown block $block_name"
}
if {![file exists $odb]} {
    fail "missing $odb"
}
if {![regexp {^(\d+)_} [file tail $odb] -> stage]} {
    fail "cannot tell the flow stage of $odb from its name"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $block_name} {
    fail "$odb does not hold $block_name"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
puts "floorplan: $block_name, $odb, stage $stage"

# routing layers: signals on Metal1 to Metal5
set top_signal_layer [$tech findLayer Metal5]
set top_level [$top_signal_layer getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level < 1} {
    result "routing layer setting" 0 "no maximum routing layer is set in the database"
} else {
    set max_name [[$tech findRoutingLayer $max_level] getName]
    result "routing layer setting" [expr {$max_level <= $top_level}] "maximum routing layer $max_name, Metal5 allowed"
}

set high_pins {}
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach box [port_boxes $bterm] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $stage >= 6} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high_nets [$net getName]
            break
        }
    }
}
result "signal pin layers" [expr {![llength $high_pins]}] \
    "[llength [lsort -unique $high_pins]] signal pins above Metal5[listed [lsort -unique $high_pins]]"
# the final database's wires are held to Metal5 by signoff's routing check
if {$stage >= 6} {
    puts "floorplan: note  signal wire layers: left to signoff's routing check on the final database"
} else {
    result "signal wire layers" [expr {![llength $high_nets]}] \
        "[llength $high_nets] signal nets with wires above Metal5[listed $high_nets]"
}

# supply pins
set supply_layer [dict get {pss_lane TopMetal1 bogda_pss TopMetal2} $block_name]
set supply_ports 0
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    incr supply_ports
    set boxes [port_boxes $bterm]
    if {![llength $boxes]} {
        lappend wrong "[$bterm getName] (no pin)"
    }
    foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
            lappend wrong "[$bterm getName] ([[$box getTechLayer] getName])"
            break
        }
    }
}
result "supply pins" [expr {$supply_ports >= 2 && ![llength $wrong]}] \
    "$supply_ports supply ports, all shapes on $supply_layer expected[listed $wrong]"

# signal pin edges
if {$block_name eq "pss_lane"} {
    set sides {* north}
} else {
    set sides {pix_* west res_* east ring_* north clk north rst_n north test_mode north scan_en north scan_in* north scan_out* north}
}
set placed 0
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set boxes [port_boxes $bterm]
    if {$side eq "" || ![llength $boxes]} {
        lappend wrong "$name ([expr {$side eq "" ? "no edge assigned" : "not placed"}])"
        continue
    }
    foreach box $boxes {
        if {$side ni [die_edges $box]} {
            lappend wrong "$name (not on the $side edge)"
            break
        }
    }
    incr placed
}
set rule [expr {$block_name eq "pss_lane" ? "every signal pin on the north edge" : "pix_* west, res_* east, ring, clock, reset and test ports north"}]
result "signal pin edges" [expr {![llength $wrong]}] "$rule, [llength $wrong] of $placed wrong[listed $wrong]"

# scan: chains are stitched in global placement, stage 3
set partition pss_lane
set lane_lengths {}
if {$block_name eq "pss_lane"} {
    set settings [flow_settings pss_lane {scan_chains scan_max_length}]
    set expected_chains 3
    result "scan settings" [expr {[dict get $settings scan_chains] == 3 && [dict get $settings scan_max_length] <= 2000}] \
        "flow asks for [dict get $settings scan_chains] chains of at most [dict get $settings scan_max_length] flops, 3 of at most 2,000 allowed"
} else {
    set settings [flow_settings bogda_pss {scan_max_length}]
    set lane_stage [dict get [flow_settings pss_lane {views_stage}] views_stage]
    set lane_odb [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "build/pss_lane/$lane_stage.odb"}]
    set expected_chains 16
    if {![file exists $lane_odb]} {
        fail "missing the lane database $lane_odb"
    }
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $lane_odb
    set lane_block [[$lane_db getChip] getBlock]
    foreach chain [trace_chains $lane_block "" {}] {
        lassign $chain input output flops lane_flops problem
        if {$problem ne "" || $output ne [string map {scan_in scan_out} $input]} {
            fail "lane chain $input in $lane_odb does not reach its scan output $problem"
        }
        lappend lane_lengths $flops
    }
    set longest_lane [tcl::mathfunc::max {*}$lane_lengths]
    result "scan settings" [expr {[dict get $settings scan_max_length] + $longest_lane <= 2000}] \
        "flow allows top segments of [dict get $settings scan_max_length] flops ahead of lane chains of up to $longest_lane ($lane_odb), at most 2,000 together"
}

set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        incr scan_flops
    } else {
        lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
}
result "scan flops" [expr {$scan_flops > 0 && ![llength $plain]}] \
    "$scan_flops sg13g2_sdfrbp flops, [llength $plain] other flops[listed $plain]"

if {$stage < 3} {
    puts "floorplan: note  scan chains: chains not stitched yet at stage $stage, stitched in global placement"
} else {
    set chains [trace_chains $block $partition $lane_lengths]
    set complete 0
    set longest 0
    set chained 0
    set problems {}
    foreach chain $chains {
        lassign $chain input output flops lane_flops problem
        incr chained $flops
        set longest [expr {max($longest, $flops + $lane_flops)}]
        if {$problem ne ""} {
            lappend problems "$input: $problem"
        } elseif {$output ne [string map {scan_in scan_out} $input]} {
            lappend problems "$input ends at $output"
        } else {
            incr complete
        }
    }
    result "scan chains" [expr {$complete == $expected_chains && [llength $chains] == $expected_chains && ![llength $problems]}] \
        "$complete complete chains, $expected_chains expected[listed $problems]"
    result "scan chain length" [expr {$longest > 0 && $longest <= 2000}] "longest chain $longest flops, at most 2,000"
    result "flops on chains" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops of this level on a chain"
}

if {$block_name eq "pss_lane"} {
    # utilization: standard cells but fill and decap, and the SRAMs, over the core
    set cell_area 0.0
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
            lappend srams $inst
        }
    }
    set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
    if {$stage >= 5} {
        result "utilization" [expr {$utilization >= 51.5 && $utilization < 52.5}] \
            [format "%.1f%% of the core after routing, target 52%%" $utilization]
    } else {
        result "utilization" [expr {$utilization >= 40.0 && $utilization <= 52.0}] \
            [format "%.1f%% of the core before routing, 40%% to 52%% allowed here, 52%% is the target after routing" $utilization]
    }

    # SAD memories: SRAM 0 below in MX, SRAM 1 above it in R0, pin edges facing across the channel
    if {[llength $srams] != 2} {
        result "SRAM stack" 0 "[llength $srams] SAD memories, 2 expected"
    } else {
        set first_name [lindex [lsort -dictionary [lmap inst $srams {$inst getName}]] 0]
        lassign [lmap entry [lsort -integer -index 0 [lmap inst $srams {list [[$inst getBBox] yMin] $inst}]] {lindex $entry 1}] lower upper
        set lower_box [$lower getBBox]
        set upper_box [$upper getBBox]
        set inside 1
        foreach box [list $lower_box $upper_box] {
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                set inside 0
            }
        }
        result "SRAMs inside the core" $inside "both SAD memories within the core"

        set pin_edges {}
        foreach inst [list $lower $upper] {
            set box [$inst getBBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            set north 0
            set south 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [$iterm getBBox]
                if {[$pin yMin] >= $middle} { incr north }
                if {[$pin yMax] <= $middle} { incr south }
            }
            lappend pin_edges [expr {$north && !$south ? "north" : ($south && !$north ? "south" : "mixed")}]
        }
        set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
        set stacked [expr {[$lower_box xMin] < [$upper_box xMax] && [$upper_box xMin] < [$lower_box xMax]}]
        result "SRAM stack" [expr {[$lower getName] eq $first_name && [$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"
                && $pin_edges eq {north south} && $stacked && $channel >= 50.0}] \
            [format "lower %s %s, pins %s; upper %s %s, pins %s; channel %.2f um, at least 50 um" \
                [$lower getName] [$lower getOrient] [lindex $pin_edges 0] [$upper getName] [$upper getOrient] [lindex $pin_edges 1] $channel]
        set rows_below 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= [$lower_box yMin] && [$box xMin] < [$lower_box xMax] && [$lower_box xMin] < [$box xMax]} {
                incr rows_below
            }
        }
        result "SRAM 0 on the south edge" [expr {!$rows_below}] "$rows_below rows between SRAM 0 and the core's south edge"

        # keep-outs: the clearance from each side of an SRAM to the nearest row, or a halo or blockage there
        foreach {name inst} [list "SRAM 0" $lower "SRAM 1" $upper] {
            set box [$inst getBBox]
            set clearances {}
            foreach side {west east south north} {
                set clearance ""
                foreach row [$block getRows] {
                    set rbox [$row getBBox]
                    set gaps [list west [expr {[$box xMin] - [$rbox xMax]}] east [expr {[$rbox xMin] - [$box xMax]}] \
                        south [expr {[$box yMin] - [$rbox yMax]}] north [expr {[$rbox yMin] - [$box yMax]}]]
                    if {[dict get $gaps west] < 0 && [dict get $gaps east] < 0 && [dict get $gaps south] < 0 && [dict get $gaps north] < 0} {
                        set clearance -1
                        break
                    }
                    set across [expr {$side in {west east} ? [$rbox yMin] < [$box yMax] && [$box yMin] < [$rbox yMax]
                                                          : [$rbox xMin] < [$box xMax] && [$box xMin] < [$rbox xMax]}]
                    set gap [dict get $gaps $side]
                    if {$across && $gap >= 0 && ($clearance eq "" || $gap < $clearance)} {
                        set clearance $gap
                    }
                }
                set halo [$inst getHalo]
                if {$halo ne "NULL" && $clearance ne "" && $clearance >= 0} {
                    set clearance [expr {$clearance + [dict get [list west [$halo xMin] east [$halo xMax] south [$halo yMin] north [$halo yMax]] $side]}]
                }
                foreach blockage [$block getBlockages] {
                    set bbox [$blockage getBBox]
                    set depth [dict get [list \
                        west [expr {[$bbox xMax] >= [$box xMin] && [$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax] ? [$box xMin] - [$bbox xMin] : 0}] \
                        east [expr {[$bbox xMin] <= [$box xMax] && [$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax] ? [$bbox xMax] - [$box xMax] : 0}] \
                        south [expr {[$bbox yMax] >= [$box yMin] && [$bbox xMin] <= [$box xMin] && [$bbox xMax] >= [$box xMax] ? [$box yMin] - [$bbox yMin] : 0}] \
                        north [expr {[$bbox yMin] <= [$box yMax] && [$bbox xMin] <= [$box xMin] && [$bbox xMax] >= [$box xMax] ? [$bbox yMax] - [$box yMax] : 0}]] $side]
                    if {$clearance ne "" && $clearance >= 0 && $depth > $clearance} {
                        set clearance $depth
                    }
                }
                lappend clearances $side [expr {$clearance eq "" ? "edge" : ($clearance < 0 ? "overlap" : [format %.2f [um $clearance]])}]
            }
            set ok 1
            foreach {side clearance} $clearances {
                if {$clearance ne "edge" && (![string is double $clearance] || $clearance <= 0.0)} {
                    set ok 0
                }
            }
            result "$name keep-outs" $ok "clearance to the nearest row in um: $clearances"
        }
    }
} else {
    # strip, lanes in a row along the south side, channels
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result "die aspect" [expr {abs($aspect / 6.0 - 1.0) <= 0.05}] \
        [format "%.1f x %.1f um, %.2f:1, 6:1 within 5%% expected" [um [$die dx]] [um [$die dy]] $aspect]

    set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $partition ? [list [[$inst getBBox] xMin] $inst] : [continue]}
    }]]
    set lanes [lmap entry $lanes {lindex $entry 1}]
    set orients [lsort -unique [lmap inst $lanes {$inst getOrient}]]
    set bottoms [lsort -unique [lmap inst $lanes {[$inst getBBox] yMin}]]
    set rows_below 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        foreach inst $lanes {
            set box [$inst getBBox]
            if {[$rbox yMax] <= [$box yMin] && [$rbox xMin] < [$box xMax] && [$box xMin] < [$rbox xMax]} {
                incr rows_below
            }
        }
    }
    result "lanes" [expr {[llength $lanes] == 4 && $orients eq "R0" && [llength $bottoms] == 1 && !$rows_below}] \
        "[llength $lanes] lanes in [join $orients {, }], [llength $bottoms] distinct south edges, $rows_below rows below them"

    set channels {}
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        set west [[lindex $lanes $index-1] getBBox]
        set east [[lindex $lanes $index] getBBox]
        lappend channels [format %.2f [um [expr {[$east xMin] - [$west xMax]}]]]
    }
    set ok [expr {[llength $channels] == 3}]
    foreach channel $channels {
        if {$channel < 0.0 || $channel > 25.0} {
            set ok 0
        }
    }
    result "lane channels" $ok "channels [join $channels {, }] um, at most 25 um"
}

if {[llength $failures]} {
    puts "floorplan: FAIL, $block_name misses [llength $failures] of [expr {$passes + [llength $failures]}] checks: [join $failures {, }]"
    exit 1
}
puts "floorplan: PASS, $block_name meets all $passes checks"

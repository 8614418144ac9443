source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/lib/touch.tcl
source flow/bogda_pss/clock_taps.tcl
source flow/bogda_pss/clock_split.tcl
set_thread_count $num_threads

load_stage 5_route {slow fast}

# Gate cloning named three clock gates and their outputs clone_1_u_select/_11425_, clonenet_1_u_select/_05682_
# and the like, with a bare slash but outside the hierarchy, and read_spef then found no such instance or net:
# their clock outputs went without wires in the flow, which read hold in u_select 0.14 ns better than sign-off
# did (run top-eco-4). The slash is escaped, as in the clock tree's own names.
set hierarchy [lmap modinst [[ord::get_db_block] getModInsts] {$modinst getHierarchicalName}]
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    set name [$object getName]
    if {![regexp {^(.*[^\\])/[^/]*$} $name -> prefix] || $prefix in $hierarchy} continue
    set escaped [regsub -all {([^\\])/} $name {\1\\/}]
    $object rename $escaped
    puts "eco: $name renamed $escaped"
}
save_stage eco_0
extract_saved eco_0
set parasitics_stem $out/eco_0
read_parasitics $parasitics_stem {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
report_timing_summary $out/reports/eco_before_func.txt

# The top is repaired in func, with test_mode and scan_en held at 0 by the SDC. With both free, the reset bypass
# of test_mode put ring_rst_n, with its 25 ns input delay, on a 7.142 ns bound to clk registers: setup repair then
# spent its rounds on that path (-21.5 ns) and left func at -0.98 ns (run top-eco-1). The scan multiplexers' SCD
# pins keep their hold checks in func, so hold repair still sees the shift paths.

# Strong drivers on failing setup paths: a cell that takes over 0.5 ns to drive its net gets a sg13g2_buf_8
# beside it, or becomes one if it is a weaker buffer. Setup repair only sizes and swaps pins, and the band's long
# wires were left behind 1.1 to 1.8 ns stages of a nand3_1 and of fanout buffers (run top-eco-1 and its probes).
# Hold cells keep their delay.
proc buffer_slow_stages {} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set drivers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous > 0.5} {
                set name [get_full_name $pin]
                if {$name ni $drivers} {
                    lappend drivers $name
                }
            }
            set previous $arrival
        }
    }
    set count 0
    foreach name $drivers {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_dlygate* $master]
                || $master in {sg13g2_buf_8 sg13g2_buf_16} || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        if {[string match sg13g2_buf_* $master]} {
            replace_cell [get_cells [$inst getName]] sg13g2_buf_8
            puts "eco: [$inst getName] ($master) made a sg13g2_buf_8"
        } else {
            set label "slow_[incr count]"
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins $name]] \
                -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name $label -net_name ${label}_net
            puts "eco: $name ($master) buffered"
        }
    }
    return [llength $drivers]
}

# Port registers behind a clock gate that the tree delayed with a chain of buffers: u_row_header/_2179_ stood
# 0.538 ns after the port registers' mean (limit 0.5) behind 15 delay buffers ahead of its gate (run
# top-eco-trial-2, on the route of run top-route-5). In the first round the gate's clock is taken from up the
# chain, so that the register lands within 0.3 ns of the mean, and the buffers left without a load are removed.
# The rounds' repairs then see the gate's other registers at their new arrival.
proc advance_late_gates {limit} {
    set block [ord::get_db_block]
    set arrivals [lmap name [late_port_registers -1000.0] {get_property [get_pins $name] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set gates {}
    foreach name [late_port_registers $limit] {
        set gate [clock_gate_above [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]]
        if {$gate eq "" || ![string match sg13g2_*gcp* [[$gate getMaster] getName]]} {
            puts "eco: $name is late behind no clock gate"
            continue
        }
        set excess [expr {[get_property [get_pins $name] arrival_max_rise] - $mean - 0.3}]
        if {![dict exists $gates $gate] || [dict get $gates $gate] < $excess} {
            dict set gates $gate $excess
        }
    }
    set count 0
    dict for {gate excess} $gates {
        set clock [$gate findITerm CLK]
        set start [get_property [sta::find_pin [$clock getName]] arrival_max_rise]
        set net [$clock getNet]
        set steps 0
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
            set input [$driver findITerm A]
            if {$start - [get_property [sta::find_pin [$input getName]] arrival_max_rise] > $excess + 0.1} break
            set net [$input getNet]
            incr steps
        }
        if {!$steps} {
            puts "eco: [$gate getName] has no buffer to skip"
            continue
        }
        set old [$clock getNet]
        $clock disconnect
        $clock connect $net
        set removed 0
        while {![llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
            set driver [[lindex [$old getITerms] 0] getInst]
            if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
            set upstream [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            incr removed
            set old $upstream
        }
        puts [format "eco: %s clocked %d buffers earlier from %s, %d removed, %.3f ns to gain" \
            [$gate getName] $steps [$net getName] $removed $excess]
        incr count
    }
    return $count
}

# Lockup latches drive the lanes' scan inputs from beside the top's last scan flop, up to 1.1 mm away. A
# sg13g2_dllrq_1 took 1.63 ns to drive that wire, and flat timing read func setup -0.467 ns from scan_lockup_8 into
# lane 2 (top-eco-5), a path that the lane's timing view hides. A strong buffer beside each latch takes the wire.
proc buffer_lockup_outputs {} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1" || ![string match scan_lockup_* [$inst getName]]} continue
        set output [$inst findITerm Q]
        lassign [$inst getLocation] x y
        set label "[$inst getName]_buffer"
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [sta::find_pin [$output getName]]] \
            -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name $label -net_name ${label}_net
        puts "eco: [$inst getName] buffered at its output"
        incr count
    }
    return $count
}

# Input ports with under margin ns of hold slack get a delay cell at the port. The input budgets count from the
# mean clock arrival, which in flat timing takes in the lanes' registers too: 1.460 ns at the fast corner against
# the top's 1.652, so that pix_sol, with 0.047 ns of hold here, missed by 0.087 ns flat (top-eco-5). The shortest
# delay cell that reaches the margin is kept where the port keeps 0.5 ns of setup slack.
proc pad_input_holds {margin} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {$name in {scan_en test_mode rst_n ring_rst_n}} continue
        set slack [get_property $port slack_min]
        if {$slack eq "" || $slack >= $margin} continue
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set label "input_hold_[incr count]"
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects [sta::find_pin [[lindex [[$bterm getNet] getITerms] 0] getName]]] \
            -location [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]] \
            -buffer_name $label -net_name ${label}_net
        set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
        set cell [get_cells [$inst getName]]
        foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
            replace_cell $cell $master
            if {[get_property $port slack_min] >= $margin} break
        }
        if {[get_property $port slack_max] < 0.5} {
            replace_cell $cell sg13g2_dlygate4sd1_1
        }
        puts [format "eco: %s padded by a %s, hold slack %.3f ns to %.3f" $name [get_property $cell ref_name] \
            $slack [get_property $port slack_min]]
    }
    return $count
}

# No useful skew at the top: a delay cell driving one clock pin has 217 ps of slew at the typical corner, over
# sign-off's 150 ps (6 pins in run top-eco-1). The round's first edits mend the delay line's clock tap, shorten
# hold cells and buffer slow stages instead. Lane-to-select paths carried two sg13g2_dlygate4sd3_1 of 0.66 ns each
# and missed by 0.214 ns (run top-eco-3). From the second round on, the nets whose extracted wires break or near a
# limit get a strong buffer at their driver, since the first round's fanout buffers were sized on estimates (436 fF
# on a sg13g2_buf_4 in run top-eco-3), and the first round's own violator pass reads the old wires of a net that was
# just buffered.
set eco_round 0
proc capture_skew {margin} {
    incr ::eco_round
    retap_delay_line
    if {$::eco_round == 1} {
        advance_late_gates 0.35
        buffer_lockup_outputs
        pad_input_holds 0.25
    }
    trade_hold_cells 0.05
    if {$::eco_round > 1} {
        buffer_violator_nets
        buffer_at_driver [macro_outputs_near_limit 0.058] sg13g2_buf_4 sram_output_$::eco_round
    }
    split_slow_clock_drivers $::clock_slew_limit
    return [buffer_slow_stages]
}

# The electrical repair leaves placement estimates loaded, on which the round's last setup and hold repairs ran:
# they read setup 0.63 ns better than extraction and put 26 hold buffers on lane-to-select paths that extraction
# then showed 0.65 ns short of setup (a probe on the database of run top-eco-1). The extracted parasitics are read
# again after it, so that only the nets that the round changed keep their estimates.
# The shared repair also moves each slow clock driver to the centre of its loads: that took
# clkbuf_5_14_0_u_ring\/_0035_ between two groups of leaf buffers 600 um apart (run top-eco-5). The round's split
# (flow/bogda_pss/clock_split.tcl) has already cut or moved the drivers, so the shared repair is given no slow driver.
rename repair_electrical repair_electrical_estimated
proc repair_electrical {clock_slew_limit} {
    repair_electrical_estimated 1e9
    read_parasitics $::parasitics_stem {slow fast}
}

# Up to four rounds. The first repairs limits, fanout and the clock as well, on placement estimates for the nets
# it makes. Its fanout buffers drive the band's long wires as sg13g2_buf_1 (1.5 to 1.7 ns a stage once extracted),
# and a second round of the same kind made new ones: -1.78 ns after the first round, -2.15 ns after the second
# (run top-eco-2). The later rounds repair timing on extracted wires, where the slow stages are seen, and limits
# by buffers at drivers. Sign-off's 150 ps clock slew at the typical corner is about 210 ps at the slow corner.
# The fourth is for clock leaves still over the limit after the third (six drivers in run top-eco-4, where sign-off
# read 204 ps at the typical corner on u_ring/_0551_/CLK).
set clock_slew_limit 0.18
for {set round 1} {$round <= 4 && ([sta::worst_slack_cmd max] < 0.0 || [sta::worst_slack_cmd min] < 0.0
        || [electrical_misses] || [llength [slow_clock_drivers $clock_slew_limit]]
        || [clock_gate_above [[[[ord::get_db_block] findInst delay_line_clock_buffer] findITerm A] getNet]] ne "")} {incr round} {
    repair_routed $hold_margin $out/reports/eco_drc.rpt [expr {$round == 1 ? $clock_slew_limit : ""}]
    save_stage eco_$round
    extract_saved eco_$round
    set parasitics_stem $out/eco_$round
    read_parasitics $parasitics_stem {slow fast}
    report_timing_summary $out/reports/eco_round_$round.txt
}
check_supplies 1
report_cells $out/reports/cells.txt "final"
report_design_area

save_stage 6_final

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/lib/touch.tcl
set_thread_count $num_threads

# A slow edge at a lane input costs time inside the lane: hdr_base[0] reached u_lane0 with 1.69 ns of slew from a
# sg13g2_buf_2 on 0.48 pF, and its dlygate inside the lane then took 1.47 ns (run top-reroute-1, when the lane's
# views were scalar and flat timing read -0.061 ns where the top read +0.49 ns). The views now carry tables over
# input slew, and with them 71 lane inputs were still above 0.5 ns after the ECO (run top-closure-2). Buffers that
# drive lane inputs with more than limit ns of slew at the slow corner become sg13g2_buf_8.
proc sharpen_lane_inputs {limit} {
    set drivers {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name==pss_lane"] -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver ne ""} {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set count 0
    foreach name [dict keys $drivers] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
            replace_cell $cell sg13g2_buf_8
            incr count
        }
    }
    return $count
}

# The kit's SRAM views bound input slew (0.5952 ns at the slow corner), and the placer's buffers drive some SRAM
# inputs from afar: in run top-tm2-2 a sg13g2_buf_1 drove the delay line's A_DIN[5] over 223 um of wire, 0.618 ns
# at sign-off. Buffers that drive an SRAM input with more than limit ns of slew at the slow corner become
# sg13g2_buf_4; a driver that is no buffer is named and left.
proc sharpen_macro_inputs {limit} {
    set drivers {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver ne ""} {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
        }
    }
    set count 0
    dict for {name pin} $drivers {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
            replace_cell $cell sg13g2_buf_4
            incr count
        } else {
            puts "touch: $pin is driven by $name ($master), left as it is"
        }
    }
    return $count
}

# nearest clock gate or port up a clock net's buffers: the gate's instance, or "port:" and the port's name, so that
# leaves of clk and of ring_clk never count as one root
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return "port:[[lindex [$net getBTerms] 0] getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# nets of the clock trees driven by buffers: each with its driver's arrival at the slow corner, place, loads, root,
# worst slew at a load and the places of its pins
proc clock_leaves {} {
    set nets {}
    foreach pin [get_pins -hierarchical */CLK] {
        dict set nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set nets $net 1
        }
    }
    set leaves {}
    foreach net [dict keys $nets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set arrival [get_property [sta::find_pin [$driver getName]] arrival_max_rise]
        set loads 0
        set slew 0.0
        set places {}
        foreach iterm [$net getITerms] {
            lappend places [[$iterm getInst] getLocation]
            if {![$iterm isInputSignal]} continue
            incr loads
            set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
        }
        dict set leaves $net [list $arrival {*}[[$driver getInst] getLocation] $loads [clock_root $net] $slew $places]
    }
    return $leaves
}

# The latest leaf of the same root as a clock pin's net, driven between earliest and latest ns, with its driver
# within radius um of the pin and a pin within reach um. A leaf whose loads see over 0.16 ns of slew at the slow
# corner is passed over, and the reach keeps the added wire short: a register moved onto an 800 um leaf 180 um from
# its nearest load gave the far end 188.73 ps at the typical corner against sign-off's 150 ps.
proc earlier_leaf {leaves iterm earliest latest radius {reach 150}} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set root [lindex [dict get $leaves [$iterm getNet]] 4]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    dict for {leaf entry} $leaves {
        lassign $entry arrival leaf_x leaf_y loads leaf_root slew places
        if {$leaf_root ne $root || $loads >= 8 || $arrival > $latest || $arrival < $earliest || $slew > 0.16} continue
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $radius * $micron} continue
        set gap [tcl::mathfunc::min {*}[lmap place $places {
            expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}}]]
        if {$gap > $reach * $micron} continue
        if {$best eq "" || $arrival > [lindex [dict get $leaves $best] 0]} {
            set best $leaf
        }
    }
    return $best
}

proc move_clock_pin {leaves_name iterm leaf} {
    upvar $leaves_name leaves
    $iterm disconnect
    $iterm connect $leaf
    dict set leaves $leaf [lreplace [dict get $leaves $leaf] 3 3 [expr {[lindex [dict get $leaves $leaf] 3] + 1}]]
}

# A late register with no earlier leaf near it can sit behind a buffer at the end of a long wire: the ECO's split
# left wire10600 1.84 mm from its leaf's driver, 0.46 ns of wire, and three registers at 5.043 ns (run
# top-closure-1). That buffer's input then moves to a leaf of the same root near it, driven early enough for its
# loads to meet the limit and at most 0.4 ns earlier than that, since the registers behind it launch resets and
# their hold slack pays for the advance. Returns the buffer's name, once per buffer.
proc advance_driver {leaves_name iterm arrival limit radius moved_name} {
    upvar $leaves_name leaves
    upvar $moved_name moved
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {[dict exists $moved [$buffer getName]]} { return [$buffer getName] }
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { return "" }
    set input [$buffer findITerm A]
    if {![dict exists $leaves [$input getNet]]} { return "" }
    set input_arrival [get_property [sta::find_pin [$input getName]] arrival_max_rise]
    set need [expr {$arrival - $limit + 0.1}]
    set leaf [earlier_leaf $leaves $input [expr {$input_arrival - $need - 0.4}] [expr {$input_arrival - $need}] $radius]
    if {$leaf eq ""} { return "" }
    move_clock_pin leaves $input $leaf

    dict set moved [$buffer getName] 1
    puts [format "touch: buffer %s, input at %.3f ns, moved to %s, driven at %.3f ns" [$buffer getName] \
        $input_arrival [$leaf getName] [lindex [dict get $leaves $leaf] 0]]
    return [$buffer getName]
}

# Clock pins of registers below a buffer, through buffers
proc buffer_sinks {buffer} {
    set sinks {}
    set net [[$buffer findITerm X] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend sinks {*}[buffer_sinks $inst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# A late register whose buffer hangs on a long wire from a far branch, with no earlier leaf near the buffer in the
# window of advance_driver: in run top-upd-1 the clock split left wire10505_twin1 at x = 681 um on a 1.9 mm wire
# from clkbuf_4_4__f_clk_regs at x = 2,610 um, so that the port register u_ingress/_699_ stood 0.986 ns after the
# port registers' mean at sign-off (limit 0.5), and the twin of wire10507 1.5 mm from its branch clocked the
# lane 0 reset synchronizer at 5.07 ns (limit 4.6 over both levels). The buffer, or the buffer above it where
# every register below that one is late too, takes its input from a net of the same root within radius um whose
# arrival brings the registers between 1.1 and 0.1 ns ahead of the limit; the latest such net first. The hold
# repair that follows in this stage pays for the advance.
proc advance_far_driver {leaves_name iterm arrival limit radius moved_name} {
    upvar $leaves_name leaves
    upvar $moved_name moved
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { return "" }
    # one level up where every register below the upper buffer is late
    set input_net [[$buffer findITerm A] getNet]
    set upper [[$input_net getFirstOutput] getInst]
    if {$upper ne "NULL" && [string match sg13g2_buf_* [[$upper getMaster] getName]]
            && [dict exists $leaves $input_net] && [dict exists $leaves [[$upper findITerm A] getNet]]} {
        set sinks [buffer_sinks $upper]
        set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {
            get_property [sta::find_pin [$sink getName]] arrival_max_rise}]]
        if {[llength $sinks] && $earliest > $limit - 0.2} { set buffer $upper }
    }
    if {[dict exists $moved [$buffer getName]]} { return [$buffer getName] }
    set input [$buffer findITerm A]
    if {![dict exists $leaves [$input getNet]]} { return "" }
    set root [lindex [dict get $leaves [$input getNet]] 4]
    set input_arrival [get_property [sta::find_pin [$input getName]] arrival_max_rise]
    set delay [expr {$arrival - $input_arrival}]
    set earliest [expr {$limit - 1.1 - $delay}]
    set latest [expr {$limit - 0.1 - $delay}]
    lassign [$buffer getLocation] x y
    set best ""
    dict for {leaf entry} $leaves {
        lassign $entry leaf_arrival leaf_x leaf_y loads leaf_root slew
        if {$leaf_root ne $root || $loads >= 8 || $leaf_arrival > $latest || $leaf_arrival < $earliest || $slew > 0.2} continue
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $radius * $micron} continue
        if {$best eq "" || $leaf_arrival > [lindex [dict get $leaves $best] 0]} { set best $leaf }
    }
    if {$best eq ""} { return "" }
    move_clock_pin leaves $input $best
    dict set moved [$buffer getName] 1
    puts [format "touch: buffer %s, input at %.3f ns, moved to far-branch fallback %s, driven at %.3f ns" \
        [$buffer getName] $input_arrival [$best getName] [lindex [dict get $leaves $best] 0]]
    return [$buffer getName]
}

# Registers clocked later than limit ns at the slow corner move to a clock net of the same gate or port within
# radius um that is driven at least 0.1 ns before the limit and at most 1.1 ns before the register, the latest such
# net first. Where a gate's registers find none, the gate's own clock pin moves up its tree by as much. The top's
# latest registers hang on far leaves of the delayed register tree (u_lane_reset/_08_ at 4.748 ns behind a buffer
# 1.5 mm from its driver, run top-reroute-1), against 4.6 ns of insertion delay over both levels.
# A port register more than 0.4 ns after the port registers' mean is late too, against a limit of 0.3 ns after the
# mean, since sign-off bounds the port skew at 0.5 ns.
proc advance_late_registers {limit radius} {
    set leaves [clock_leaves]
    set count 0
    set gates {}
    set moved {}
    set late_ports {}
    set port_arrivals {}
    foreach name [late_port_registers -1000.0] {
        dict set port_arrivals $name [get_property [get_pins $name] arrival_max_rise]
    }
    set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]
    dict for {name arrival} $port_arrivals {
        if {$arrival - $port_mean > 0.4} { dict set late_ports $name 1 }
    }
    foreach pin [get_pins -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        set pin_limit $limit
        if {[dict exists $late_ports [get_full_name $pin]]} {
            set pin_limit [expr {min($limit, $port_mean + 0.3)}]
        }
        if {$arrival eq "" || $arrival <= $pin_limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} continue
        if {![dict exists $leaves [$iterm getNet]]} continue
        set leaf [earlier_leaf $leaves $iterm [expr {$arrival - 1.1}] [expr {$pin_limit - 0.1}] $radius]
        if {$leaf ne ""} {
            move_clock_pin leaves $iterm $leaf
            puts [format "touch: %s at %.3f ns moved to %s, driven at %.3f ns" [get_full_name $pin] $arrival \
                [$leaf getName] [lindex [dict get $leaves $leaf] 0]]
            incr count
            # a flop that takes this one's output straight, such as a synchronizer's second stage, goes with it,
            # so that no hold cell comes between them; only a flop on a leaf of the same root, since a flop of the
            # other clock there is the first stage of a crossing (in run top-upd-1 the ack flop u_ring/_0083_ took
            # u_ring/u_ack_sync/_0_, the ring_clk side's first stage, onto a clk leaf)
            set output [[[$iterm getInst] findITerm Q] getNet]
            set root [lindex [dict get $leaves $leaf] 4]
            foreach next [expr {$output eq "NULL" ? {} : [$output getITerms]}] {
                set inst [$next getInst]
                if {[[$next getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
                set clock [$inst findITerm CLK]
                if {[$clock getNet] eq $leaf} continue
                if {[clock_root [$clock getNet]] ne $root} {
                    puts "touch: [$inst getName] stays, on another clock root"
                    continue
                }
                move_clock_pin leaves $clock $leaf
                puts "touch: [$inst getName] follows it"
                incr count
            }
            continue
        }
        set gate [lindex [dict get $leaves [$iterm getNet]] 4]
        if {[string match port:* $gate] || $gate eq "" || ![string match sg13g2_*gcp* [[$gate getMaster] getName]]} {
            set driver [advance_driver leaves $iterm $arrival $pin_limit $radius moved]
            if {$driver eq ""} {
                set driver [advance_far_driver leaves $iterm $arrival $pin_limit [expr {2 * $radius}] moved]
            }
            if {$driver ne ""} {
                puts [format "touch: %s at %.3f ns follows its driver %s" [get_full_name $pin] $arrival $driver]
                incr count
                continue
            }
            puts [format "touch: %s at %.3f ns has no earlier leaf near it" [get_full_name $pin] $arrival]
            continue
        }
        if {![dict exists $gates $gate] || [dict get $gates $gate] < $arrival - $pin_limit} {
            dict set gates $gate [expr {$arrival - $pin_limit}]
        }
    }
    dict for {gate excess} $gates {
        set iterm [$gate findITerm CLK]
        if {![dict exists $leaves [$iterm getNet]]} {
            puts "touch: clock gate [$gate getName] is not on a leaf"
            continue
        }
        set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
        set leaf [earlier_leaf $leaves $iterm [expr {$arrival - $excess - 0.5}] [expr {$arrival - $excess - 0.1}] $radius]
        if {$leaf eq ""} {
            puts [format "touch: clock gate %s, %.3f ns late, has no earlier leaf near it" [$gate getName] $excess]
            continue
        }
        move_clock_pin leaves $iterm $leaf
        puts [format "touch: clock gate %s at %.3f ns moved to %s, driven at %.3f ns, for %.3f ns" [$gate getName] \
            $arrival [$leaf getName] [lindex [dict get $leaves $leaf] 0] $excess]
        incr count
    }
    return $count
}

load_stage 6_reroute {slow fast}
extract_saved 6_reroute
read_parasitics $out/6_reroute {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
report_timing_summary $out/reports/touch_before.txt

remove_fillers
set before [net_pins]
global_route -start_incremental

# Setup repair strings rebuffer cells in series on a side path and then fails on it: the ECO of run top-eco-6
# left 18 sg13g2_buf_1 in one chain in u_ingress, 2.3 ns on its worst path (-0.18 ns). Chains of four and more are
# removed, and setup and hold are repaired again on what is left.
set rebuffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        dict set rebuffers $inst 1
    }
}
# each chain's loads go back to the chain's input net, by odb edits that the incremental router follows
set removed 0
set gone {}
dict for {inst -} $rebuffers {
    if {[dict exists $gone $inst]} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [dict exists $rebuffers $driver]} continue
    set chain [list $inst]
    while {1} {
        set loads [lmap iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] != 1 || ![dict exists $rebuffers [lindex $loads 0]]} break
        lappend chain [lindex $loads 0]
    }
    if {[llength $chain] < 4} continue
    puts "touch: rebuffer chain of [llength $chain] from [[lindex $chain 0] getName] removed"
    set input [[[lindex $chain 0] findITerm A] getNet]
    set output [[[lindex $chain end] findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq [lindex $chain end]} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach buffer $chain {
        set net [[$buffer findITerm X] getNet]
        dict set gone $buffer 1
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "touch: $removed rebuffer cells removed"

puts "touch: [advance_late_registers 4.5 250] late clock pins moved to earlier leaves"
puts "touch: [sharpen_lane_inputs 0.5] lane input drivers made sg13g2_buf_8"
puts "touch: [sharpen_macro_inputs 0.45] SRAM input drivers made sg13g2_buf_4"

# The rerouted clock nets of 6_reroute clock some u_select registers up to 1.4 ns earlier, and the hold cells that
# the ECO put ahead of them then cost setup (-0.995 ns before repair, -0.049 ns after sizing alone). Hold cells on
# paths short of the margin below become the shortest delay cell that keeps the hold margin.
puts "touch: [trade_hold_cells $hold_margin 0.12] hold cells shortened"

# The lane's timing view hides part of a path into a lane, and the port budgets count from the mean clock arrival
# over both levels in flat timing: a top-to-lane path read -0.066 ns flat and +0.005 ns here (run top-touch-1).
if {[catch {repair_timing -setup -setup_margin 0.12 -skip_last_gasp -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
    puts "touch: setup repair stopped, $message"
}
if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
    puts "touch: hold repair stopped, $message"
}
# The router's antenna rounds in this session can end with a violation left (one in each of three tries of
# top-closure-2),
# as in the route stage (see detail_route.tcl). The pins still over the ratio then get diodes, placed and routed
# without repair_antennas.
if {[catch {route_edits $before $out/reports/touch_drc.rpt} message]} {
    if {![string match "*antenna violations left*" $message]} {
        error $message
    }
    puts "touch: $message"
    set block [ord::get_db_block]
    check_antennas -verbose -report_file $out/reports/touch_antennas.txt
    set pins {}
    set channel [open $out/reports/touch_antennas.txt]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Net: (.+)$} $line - net]} continue
        if {[regexp {^Pin: +(\S+)} $line - pin]} continue
        if {[regexp {^Cumulative area ratio: +([0-9.]+)$} $line - ratio]} continue
        if {[regexp {^Required ratio: +([0-9.]+) \(Cumulative area\)} $line - required]
                && $required > 0 && $ratio > 0.95 * $required && ![dict exists $pins $pin]} {
            dict set pins $pin $net
            puts [format "touch: %s on %s at %.2f of %.0f" $pin $net $ratio $required]
        }
    }
    close $channel
    if {![dict size $pins]} {
        error "touch: no pin over the antenna ratio in $out/reports/touch_antennas.txt"
    }
    set edited [net_pins]
    remove_fillers
    global_route -start_incremental
    set count 0
    dict for {pin name} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] touch_antenna_[incr count]]
        [$cell findITerm A] connect [$block findNet $name]
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
    }
    route_edits $edited $out/reports/touch_drc.rpt
}
check_supplies 1
report_cells $out/reports/cells.txt "final"
report_design_area

save_stage 6_touch

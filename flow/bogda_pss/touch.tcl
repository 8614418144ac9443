source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/lib/touch.tcl
set_thread_count $num_threads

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
route_edits $before $out/reports/touch_drc.rpt
check_supplies 1
report_cells $out/reports/cells.txt "final"
report_design_area

save_stage 6_touch

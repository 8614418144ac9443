source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
set_thread_count $num_threads
set mode $::env(MODE)
set corner $::env(CORNER)

load_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}] $corner
read_parasitics $out/6_final $corner
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

report_timing_summary $out/reports/timing_${mode}_$corner.txt
puts "$mode $corner: [exec cat $out/reports/timing_${mode}_$corner.txt.wns]"

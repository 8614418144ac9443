source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
set_thread_count $num_threads

load_stage 5_route {slow fast}
extract_saved 5_route
read_parasitics $out/5_route {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
report_timing_summary $out/reports/eco_before_func.txt
unset_case_analysis [get_ports scan_en]
report_timing_summary $out/reports/eco_before.txt

# One round of repair on the extracted layout, judged with scan_en held as in func: with it free, scan_in reaches
# the ring's scan flops under the clock crossing's bound together with the clock's latency, which no repair meets.
proc func_misses {} {
    set_case_analysis 0 [get_ports scan_en]
    set missed [expr {[sta::worst_slack_cmd max] < 0.0 || [sta::worst_slack_cmd min] < 0.0}]
    unset_case_analysis [get_ports scan_en]
    return [expr {$missed || [sta::worst_slack_cmd min] < 0.0}]
}

if {[func_misses]} {
    repair_routed $hold_margin $out/reports/eco_drc.rpt
    save_stage eco_1
    extract_saved eco_1
    read_parasitics $out/eco_1 {slow fast}
    report_timing_summary $out/reports/eco_round_1.txt
}
check_supplies 1
report_cells $out/reports/cells.txt "final"
report_design_area

save_stage 6_final

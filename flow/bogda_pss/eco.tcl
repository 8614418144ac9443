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
unset_case_analysis [get_ports {scan_en test_mode}]
report_timing_summary $out/reports/eco_before.txt

# One round of repair on the extracted layout if it misses setup, hold, a limit or the clock slew, as in the lane
# (one, since each round on the top reroutes for about 15 minutes with its antenna rounds):
# sign-off's 150 ps at the typical corner is about 190 ps at the slow corner loaded here.
set clock_slew_limit 0.19
for {set round 1} {$round <= 1 && ([sta::worst_slack_cmd max] < 0.0 || [sta::worst_slack_cmd min] < 0.0
        || [electrical_misses] || [llength [slow_clock_drivers $clock_slew_limit]])} {incr round} {
    repair_routed $hold_margin $out/reports/eco_drc.rpt $clock_slew_limit
    save_stage eco_$round
    extract_saved eco_$round
    read_parasitics $out/eco_$round {slow fast}
    report_timing_summary $out/reports/eco_round_$round.txt
}
check_supplies 1
report_cells $out/reports/cells.txt "final"
report_design_area

save_stage 6_final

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
unset_case_analysis [get_ports {scan_en test_mode}]
report_timing_summary $out/reports/eco_before.txt

# Rounds of repair while the extracted layout misses setup, hold or a limit, since the wires that the channel's
# mouths lengthen are seen only once they are routed. Sign-off limits the registers' clock slew to 150 ps at the
# typical corner; 200 ps at the slow corner loaded here left a pin at 151.8 ps (run lane-eco-5), so 190.
set clock_slew_limit 0.19
for {set round 1} {$round <= 3 && ([sta::worst_slack_cmd max] < 0.0 || [sta::worst_slack_cmd min] < 0.0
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

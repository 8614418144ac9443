source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
set_thread_count $num_threads

load_stage 3_1_global_place slow
read_constraints $sdc_dir/func.sdc
set_dont_use $dont_use_cells

# electrical repair, then setup repair on the placement estimate
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_supplies 1
report_cells $out/reports/cells.txt placement
puts [format "utilization at placement %.1f%%" [core_utilization]]
estimate_parasitics -placement
report_timing_summary $out/reports/place_timing.txt
report_design_area

save_stage 3_place

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
set_thread_count $num_threads

load_stage 3_place {slow fast}
read_constraints $sdc_dir/func.sdc
set_dont_use $dont_use_cells

source $block_dir/clock.tcl
detailed_placement

# port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
estimate_parasitics -placement
report_insertion $out/reports/cts_clock.txt

# scan_en is left free, so that hold repair covers the shift paths too
unset_case_analysis [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cells $out/reports/cells.txt "clock tree"
report_timing_summary $out/reports/cts_timing.txt
report_design_area

save_stage 4_cts

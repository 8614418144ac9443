source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
set_thread_count $num_threads

load_stage 4_cts {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

# reserve on Metal2 and Metal3 as in the lane, Metal3 a little less, since the cut below the delay line overflows
# there by a track
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
route_globally $out/reports/congestion.rpt
save_congestion_image $out/reports/congestion.png

# Timing is repaired on the extracted layout only: incremental global routing under repair_timing stopped here with
# GRT-0229 (an edge usage of 65535).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $out/reports/global_route_antennas.txt

estimate_parasitics -global_routing
report_cells $out/reports/cells.txt "global route"
report_timing_summary $out/reports/global_route_timing.txt
report_design_area

save_stage 5_1_global_route

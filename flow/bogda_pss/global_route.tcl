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

# Clock nets on Metal3 to Metal5, and less reserve than in the lane: with 0.65 on Metal2 and 0.25 on Metal3 the
# router cleared the band's overflow by detours, one clock net of the register tree through the channel between
# lanes 0 and 1 and along the die's south edge on Metal1, 5.6 ns at the slow corner. With these settings on the
# same clock tree, that net took 0.18 ns and WNS on global routes went from -5.91 to -0.93 ns.
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
route_globally $out/reports/congestion.rpt
save_congestion_image $out/reports/congestion.png

# Timing is repaired on the extracted layout only: incremental global routing under repair_timing stopped here with
# GRT-0229 (an edge usage of 65535).
# Diodes only, in two rounds: jumper insertion here rerouted for over half an hour (run top-cts-1), and the
# detailed router's own rounds mend what is left.
repair_antennas sg13g2_antennanp -diode_only -iterations 2 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $out/reports/global_route_antennas.txt

estimate_parasitics -global_routing
report_cells $out/reports/cells.txt "global route"
report_timing_summary $out/reports/global_route_timing.txt
report_design_area

save_stage 5_1_global_route

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/lib/ties.tcl
set_thread_count $num_threads

load_stage 2_floorplan slow
read_constraints $sdc_dir/func.sdc
set_dont_use $dont_use_cells

# tie nets stay out of the placer's repairs, and are split by location after it
foreach net [tie_nets] {
    $net setDoNotTouch 1
}
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
foreach net [tie_nets] {
    $net setDoNotTouch 0
}
split_tie_nets 8

if {[info exists scan_partition]} {
    stitch_partition_chains $scan_partition $scan_max_length $sync_pattern
} else {
    stitch_scan_chains $scan_chains $scan_max_length $sync_pattern
}
global_connect
check_constrained
check_supplies 0
report_cells $out/reports/cells.txt "global placement"

save_stage 3_1_global_place

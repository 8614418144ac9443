source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/lib/ties.tcl
set_thread_count $num_threads
file mkdir $out/reports
file delete $out/reports/cells.txt

read_platform slow
read_verilog $out/1_synth.v
link_design $design
read_constraints $sdc_dir/func.sdc
check_constrained

# synthesis buffers are removed and counted apart
report_cells $out/reports/cells.txt synthesized
remove_buffers
eliminate_dead_logic
report_cells $out/reports/cells.txt "synthesis buffers removed"

insert_scan

source $block_dir/floorplan.tcl

global_connect
report_cells $out/reports/cells.txt floorplan

check_macros
check_supplies 0
puts [format "utilization at the floorplan %.1f%%" [core_utilization]]

save_stage 2_floorplan

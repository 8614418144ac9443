source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/parasitics.tcl
set_thread_count $num_threads
set corner $::env(CORNER)
file mkdir $out/views

load_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : $views_stage}] $corner
read_parasitics $out/6_final $corner

# The input drive is left to the level above. write_timing_model would count the driving cell of the clock port
# into every arc, so the constraints are read without set_driving_cell.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc

# the views cover every mode
unset_case_analysis [get_ports {test_mode scan_en}]

write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}

source flow/lib/common.tcl
source flow/lib/checks.tcl
set_thread_count $num_threads
set corner $::env(CORNER)
file mkdir $out/views

load_stage $views_stage $corner
read_constraints $sdc_dir/func.sdc

# the views cover every mode, and leave the input drive to the level above
unset_case_analysis [get_ports {test_mode scan_en}]
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}

source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
set_thread_count $num_threads

# the lane's last stage is its touch-up after the ECO
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]
load_stage $stage slow
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v
extract_saved $stage
if {$stage ne "6_final"} {
    foreach corner {slow typ fast} {
        file rename -force $out/${stage}_$corner.spef $out/6_final_$corner.spef
    }
}

# picture of the routed layout, supply nets and fill hidden
gui::show [join [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Instances/Physical/Fill cell" visible false} \
    [list save_image -resolution [layout_resolution] $out/reports/layout.png]] "\n"] false

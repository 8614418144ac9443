source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
set_thread_count $num_threads

load_stage 6_final slow
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v
extract_saved 6_final

# picture of the routed layout, supply nets and fill hidden
gui::show [join [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Instances/Physical/Fill cell" visible false} \
    [list save_image -resolution [layout_resolution] $out/reports/layout.png]] "\n"] false

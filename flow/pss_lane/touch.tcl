source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/lib/touch.tcl
set_thread_count $num_threads

load_stage 6_final {slow fast}
extract_saved 6_final
read_parasitics $out/6_final {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
report_timing_summary $out/reports/touch_before.txt

# Sign-off reads 150 ps of clock slew at the typical corner as about 210 ps at the slow one, and 64 fF on an SRAM
# output at the slow corner. The ECO left 227 ps at two clock pins and 64.21 fF on one SRAM output (run lane-eco-6).
remove_fillers
set before [net_pins]
global_route -start_incremental

# The collars' address registers, clocked late for setup by the ECO, get their early clock back, and the hold
# cells at the BIST inputs give up the delay that their hold slack allows. This comes ahead of the clock edits,
# whose new nets have no parasitics and read early.
shorten_skew_cells [late_port_registers 0.45]
trade_hold_cells 0.05 0.1

split_slow_clock_drivers 0.18
buffer_at_driver [macro_outputs_near_limit 0.058] sg13g2_buf_4 sram_output
route_edits $before $out/reports/touch_drc.rpt
check_supplies 1
report_cells $out/reports/cells.txt "final"
report_design_area

save_stage 6_touch

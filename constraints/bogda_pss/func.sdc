source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls are held off so that the clock gates, reset bypasses and scan multiplexers pass functional data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# pixel input
set_input_delay {*}$core -max 3.2 [get_ports pix_*]
set_input_delay {*}$core -min 0.0 [get_ports pix_*]

# result output
set_input_delay {*}$core -max 3.6 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 2.9 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data*}]

# register ring, half the ring period outside
set_input_delay {*}$ring -max 25.0 [get_ports {ring_rst_n ring_en ring_upd ring_in}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_rst_n ring_en ring_upd ring_in}]
set_output_delay {*}$ring -max 25.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# scan ports carry no data in func: chains 0 to 11 (clk flops and the lanes' chains) get the pixel and result
# budgets against clk, chains 12 to 15 (the ring_clk flops) the ring ports' budget against ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set ring_scan_in [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set ring_scan_out [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 3.2 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.9 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 25.0 $ring_scan_in
set_input_delay {*}$ring -min 0.0 $ring_scan_in
set_output_delay {*}$ring -max 25.0 $ring_scan_out
set_output_delay {*}$ring -min 0.0 $ring_scan_out

# core reset
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
# rst_n asserts asynchronously and is released through the reset synchronizers, so its paths are bounded by one
# core period and have no hold check
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings between the clocks pass two-flop synchronizers or read the ring chain while the handshake holds it
# still, so each is bounded by one core period and has no hold check
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

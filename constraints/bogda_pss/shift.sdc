source /opt/signoff/sdc.tcl

# core clock at the test rate
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register ring clock at the test rate
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode forces every clock gate on and bypasses the reset synchronizers, and scan_en selects the chains in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds both resets high in capture and shift and applies a reset only while both clocks are stopped,
# so the reset bypass of test_mode carries no timed transition in these modes
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# every port gets 20 ns of the test period outside; ring ports and the scan ports of chains 12 to 15, which hold
# the ring_clk flops, against the ring clock
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_inputs [get_ports {rst_n pix_* res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_outputs [get_ports {res_valid res_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set ring_inputs [get_ports {ring_rst_n ring_en ring_upd ring_in scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set ring_outputs [get_ports {ring_out scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# a capture cycle pulses clk or ring_clk, never both, so the paths between the two clocks are bounded by one core
# period and have no hold check
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

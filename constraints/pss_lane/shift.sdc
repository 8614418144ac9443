source /opt/signoff/sdc.tcl

# core clock at the test rate
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode forces every clock gate on, and scan_en selects the chains in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# every port gets 20 ns of the test period outside the lane
set tester [at_mean_arrival clk]
set_input_delay {*}$tester -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 20.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls are held off so that the clock gates and scan multiplexers pass functional data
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

# every lane port has a band register at its far end, which takes 4.4 ns of the period
set band [at_mean_arrival clk]

# reset: rst_n comes from the reset synchronizer in the band right above the lane, whose short flight leaves the
# lane's recovery paths 2.5 ns of the period
set_input_delay {*}$band -max 2.5 [get_ports rst_n]
set_input_delay {*}$band -min 0.0 [get_ports rst_n]

# row header and window bus
set_input_delay {*}$band -max 4.4 [get_ports {hdr_* win_*}]
set_input_delay {*}$band -min 0.0 [get_ports {hdr_* win_*}]

# hypothesis coefficients
set_input_delay {*}$band -max 4.4 [get_ports coef_*]
set_input_delay {*}$band -min 0.0 [get_ports coef_*]

# cell sums
set_output_delay {*}$band -max 4.4 [get_ports sum_*]
set_output_delay {*}$band -min 0.0 [get_ports sum_*]

# memory test
set_input_delay {*}$band -max 4.4 [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_clear}]
set_input_delay {*}$band -min 0.0 [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_clear}]
set_output_delay {*}$band -max 4.4 [get_ports bist_fail*]
set_output_delay {*}$band -min 0.0 [get_ports bist_fail*]

# scan chains
set_input_delay {*}$band -max 4.4 [get_ports scan_in*]
set_input_delay {*}$band -min 0.0 [get_ports scan_in*]
set_output_delay {*}$band -max 4.4 [get_ports scan_out*]
set_output_delay {*}$band -min 0.0 [get_ports scan_out*]

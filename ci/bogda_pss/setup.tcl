# top synthesis for the early check in CI: the lane stands as a black box with its RTL ports,
# so that CI needs no routed lane and no lane views
source flow/bogda_pss/setup.tcl
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist}
set lane_files [concat rtl/pss_pkg.sv [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/lane/*.sv]]]
read_liberty -lib [macro_lib RM_IHPSG13_1P_256x64_c2_bm_bist slow] [macro_lib RM_IHPSG13_2P_256x16_c2_bm_bist slow] [dict get $cell_libs slow]
read_slang -D SYNTHESIS --ignore-assertions --top pss_lane {*}$lane_files
blackbox pss_lane
hierarchy -top pss_lane

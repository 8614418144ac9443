set design pss_lane
set rtl_files [concat rtl/pss_pkg.sv [lsort [glob -nocomplain rtl/lib/*.sv]] [lsort [glob -nocomplain rtl/lane/*.sv]]]
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set sdc_dir constraints/pss_lane
set clock_period 7.142

# scan
set scan_chains 3
set scan_max_length 2000
set sync_pattern {*sync*}

# placement
set place_density 0.60

# hand-off views for the top
set views_stage 6_final

# clock tree and repair
set hold_margin 0.03

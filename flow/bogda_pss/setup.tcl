set design bogda_pss
set rtl_files [concat rtl/pss_pkg.sv [lsort [glob -nocomplain rtl/lib/*.sv]] [lsort [glob -nocomplain rtl/top/*.sv]]]
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist pss_lane}
set sdc_dir constraints/bogda_pss
set clock_period 7.142

# Synthesis maps the register arrays to flops before its memory passes, because opt_mem_widen paired the select
# tree's words and named each flop after the pair, so that its registers no longer matched the RTL's. The stock
# synth command is wrapped, since the script is shared with the lane.
if {[info commands memory_map] ne "" && [info commands synth_stock] eq ""} {
    rename synth synth_stock
    proc synth {args} {
        if {![info exists ::arrays_mapped]} {
            memory_map
            set ::arrays_mapped 1
        }
        synth_stock {*}$args
    }
}

# the lane partition, hardened by its own flow
set hardened(pss_lane) [dict create lef build/pss_lane/views/pss_lane.lef \
    slow build/pss_lane/views/pss_lane_slow.lib typ build/pss_lane/views/pss_lane_typ.lib fast build/pss_lane/views/pss_lane_fast.lib]

# scan: a top segment ahead of a lane chain of about 1,050 flops leaves 950 of 2,000
set scan_partition pss_lane
set scan_max_length 900
set sync_pattern {*sync*}

# placement
set place_density 0.60

# clock tree and repair
set hold_margin 0.03

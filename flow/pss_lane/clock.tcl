# SRAM clock pins leave the clock net, so that the tree does not balance them with their wrapper registers
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    foreach name {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $name]
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

# leaves of at most 8 sinks for the fanout limit, root buffers every 150 um
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 150 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -repair_clock_nets -dont_use_dummy_load

# SRAM clock pins about 0.8 ns ahead of their wrapper registers, which covers their input hold and gives the read path
# the same time
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tap_early sram_clock_buffer $sram_pins 0.8

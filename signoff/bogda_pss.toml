include = "signoff/bogda_pss.limits.toml"
design = "designs/bogda_pss.json"
patience = 8

[files]
synth = "build/bogda_pss/1_synth.v"
odb = "build/bogda_pss/6_final.odb"
gds = "build/bogda_pss/6_final.gds"

# the kit's own Liberty: the platform copy gives A_DOUT a max_capacitance without unit
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# the kit's own Liberty: the platform copy gives A_DOUT a max_capacitance without unit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "pss_lane"
lef = "build/pss_lane/views/pss_lane.lef"
gds = "build/pss_lane/6_final.gds"
lib = { slow = "build/pss_lane/views/pss_lane_slow.lib", typical = "build/pss_lane/views/pss_lane_typ.lib", fast = "build/pss_lane/views/pss_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bogda_pss/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bogda_pss/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bogda_pss/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the inferred clock gates get their test enable from test_mode in the floorplan"

# scan ports in func: scan_en is 0, so they only see the chain ends' functional flops
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]

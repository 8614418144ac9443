include = "signoff/pss_lane.limits.toml"
design = "designs/pss_lane.json"
patience = 4

[files]
synth = "build/pss_lane/1_synth.v"
odb = "build/pss_lane/6_antenna.odb"
gds = "build/pss_lane/6_final.gds"

# the kit's rules of space beside wide metal (M1.e, M1.f, Mn.e, Mn.f, TM2.bR), checked with every edge seen, since
# the kit's deck reports no marker for them (checks/wide_space.drc)
[decks]
own = ["checks/wide_space.drc"]

# the bench's model wraps the kit's behavioural core with a read fault and an idle check
# the kit's own Liberty: the platform copy gives A_DOUT a max_capacitance without unit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/sram_1p_256x64_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the top's delay line, simulated with the rest of the top around the lane
# the kit's own Liberty: the platform copy gives A_DOUT a max_capacitance without unit
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pss_lane/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pss_lane/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pss_lane/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the inferred clock gates get their test enable from test_mode in the floorplan"

# the lane reset comes from a synchronizer in the band right above the lane pin
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# lane port budgets: a register at each end of every crossing of the lane edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

include = "signoff/bogda_pss.limits.toml"
design = "designs/bogda_pss.json"
patience = 8

[files]
synth = "build/bogda_pss/1_synth.v"
odb = "build/bogda_pss/6_hold.odb"
gds = "build/bogda_pss/6_final.gds"

# the kit's rules of space beside wide metal (M1.e, M1.f, Mn.e, Mn.f, TM2.bR), checked with every edge seen, since
# the kit's deck reports no marker for them (checks/wide_space.drc)
[decks]
own = ["checks/wide_space.drc"]

# the kit's own Liberty: the platform copy gives A_DOUT a max_capacitance without unit
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# the bench's model wraps the kit's behavioural core with a read fault and an idle check
# the kit's own Liberty: the platform copy gives A_DOUT a max_capacitance without unit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/sram_1p_256x64_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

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
hold = { scan_en = 0, test_mode = 0, "pss_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, through the top's flops and a lockup latch into each lane's chain inputs, and the inferred clock gates get their test enable from test_mode in the floorplan"

# scan ports in func: scan_en is 0, so they only see the chain ends' functional flops; chains 12 to 15 hold the
# ring_clk flops and get the ring ports' budget
[[timing.port]]
name = ["scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]

# lockup latches where a chain passes from the top's clk flops into a lane's chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch between the top's segment and the lane's chain on each of chains 0 to 11, so that a shift tolerates the clock skew between the levels"

# crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_ring.ack"]
gated_by = ["u_ring.u_ring_clear_sync.stable"]
reason = "four-phase update handshake, a two-flop synchronizer each way; the ring reset's own synchronizer clears the clk side on a clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["bist_busy", "bist_done", "bist_status", "overflow"]
reason = "status bits into the ring's capture, each through its own two-flop synchronizer; they change at most once per BIST or overflow and are read after it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.chain", "u_ring.elec_*_net*"]
reason = "the chain (with a chain bit that the ECO buffered, elec_*) is stationary by the host rule while the copy strobe, which follows the synchronized request, loads the active configuration"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "core reset into the reset synchronizers of the core and of each lane"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_clock_control.u_ring_reset.stable"]
to = ["u_ring.u_ring_clear_sync.meta"]
reason = "the synchronized ring reset enters the clk domain only through this two-flop synchronizer, whose output clears the clk side of the handshake as a synchronous clear, so its assertion and its release both take effect on one clk edge and the copy strobe never changes between edges"

# the chip's feed: five points per rail on TopMetal2 along the horizontal centerline, x = (2i + 1) W/10,
# on each rail's strap nearest the centerline of the 6,486.72 x 1,081.08 um die, 5 um inside the strap's edge
# nearest the centerline (VSS y = 511.54 to 531.54, VDD y = 536.54 to 556.54 um)
[power]
sources.VDD = [["TopMetal2", 648.672, 541.540], ["TopMetal2", 1946.016, 541.540], ["TopMetal2", 3243.360, 541.540], ["TopMetal2", 4540.704, 541.540], ["TopMetal2", 5838.048, 541.540]]
sources.VSS = [["TopMetal2", 648.672, 526.540], ["TopMetal2", 1946.016, 526.540], ["TopMetal2", 3243.360, 526.540], ["TopMetal2", 4540.704, 526.540], ["TopMetal2", 5838.048, 526.540]]

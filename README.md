# BOGDA-PSS

BOGDA-PSS is the plane-sweep road-height estimator of a stereo ADAS camera. It
takes the rectified left and right 10-bit pixel streams at one pixel pair per
cycle, scores 32 road-plane height hypotheses per 8x8-pixel cell by the sum of
absolute differences between the left image and the right image warped by each
hypothesis, refines the best one parabolically to a sixteenth of a hypothesis
step, and sends one 64-bit result word per cell. It is implemented in IHP SG13G2
at 140 MHz as a top level, `bogda_pss`, with four hardened instances of the lane
partition `pss_lane` (8 hypotheses and two 256x64 SRAMs each) and a 256x16
two-port SRAM delay line.

The design is **not signed off**: both levels give SIGNOFF PASS from the
sign-off tool, and the project's own checks pass except the lane's utilization
(52.8% against 52%). The setup margins are thin. The RTL is frozen, the
reference model and the testbench are complete at full size, and both levels
are routed to GDS by `make`. The lane partition's sign-off run (lane-touch-5)
gives SIGNOFF PASS with 29 checks passed, setup +0.0115 ns and hold
+0.0324 ns. The top's run of record, top-reroute-4, gives SIGNOFF PASS with
30 checks passed, setup +0.058 ns and hold +0.028 ns. Flat timing over both levels
reads setup +0.020 ns and hold +0.027 ns, and the insertion delay is 4.471 ns.
See Status.

![Routed lane partition pss_lane, 1,602 x 775 um (run lane-touch-5)](doc/images/pss_lane_layout.png)

![Routed top bogda_pss after the ECO, reroute and touch-up of run top-reroute-4, 6,487 x 1,081 um](doc/images/bogda_pss_layout.png)

![Routing congestion of the top's global route (run top-route-7, rebuilt top)](doc/images/bogda_pss_congestion.png)

## Targets and results

Figures name their run; runs are listed in runs/runs.rst with a record of each.
The lane's sign-off figures are from `signoff run signoff/pss_lane.toml --record` on
the lane of run lane-touch-5 (commit 9b75a22; runs/signoff.csv). The top's are
from `signoff run signoff/bogda_pss.toml --record` on the top of run top-reroute-4
(commit 4a7ed96, on the lane of run lane-touch-5), and the own checks (`make
own-checks`) ran on the final netlists and parasitics of the top-reroute-4 and
lane-touch-5 sign-off runs. Figures of the earlier run of record top-touch-1
(commit 431618b) are given where they differ.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput, hypotheses per cycle | 32 | 32 | signoff bench, workload | met (RTL) |
| Latency, last pixel to result word | at most 24 cycles | 20 | signoff bench, workload | met (RTL) |
| Lane cells (plan) | about 17,000 placed | 20,632 synthesized, 27,495 placed | lane-eco-5 | over the estimate |
| Lane setup, slow corner, 140 MHz | slack at least 0 | +0.0115 ns | lane sign-off, lane-touch-5 | met, thin margin |
| Lane hold, slow and fast | slack at least 0 | +0.0324 ns | lane sign-off, lane-touch-5 | met |
| Lane electrical and clock-pin slew | Liberty limits, 150 ps | worst SRAM output 55.44 fF (limit 64); clock pins 131.88 ps | lane sign-off, lane-touch-5 | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | lane sign-off, lane-touch-5 | met |
| Insertion delay, both levels | at most 4.6 ns | 4.471 ns flat (u_window/_1990_/CLK); top-touch-1 5.563 ns | checks/flat_timing.tcl on top-reroute-4 | met |
| Lane utilization | 52% after routing | 52.8% | checks/floorplan.tcl on lane-touch-5 | missed by 0.8 points |
| Lane DRC, LVS, antenna | clean | clean | lane sign-off, lane-touch-5 | met |
| Lane static IR drop | 1.0% | pass (pin-fed) | lane sign-off, lane-touch-5 | met |
| Channels between lanes | at most 25 um | 20.16 um | top-place-2 | met at placement |
| Strip aspect | 6:1 | 6.00:1 (6,486.72 x 1,081.08 um) | top-place-2 | met at placement |
| Top setup, slow corner, 140 MHz | slack at least 0 | +0.058 ns; top-touch-1 +0.005 ns | top sign-off, top-reroute-4 | met, thin margin |
| Top hold, every mode, slow and fast | slack at least 0 | +0.028 ns; top-touch-1 +0.033 ns | top sign-off, top-reroute-4 | met |
| Top clock-pin slew and port skew | 150 ps at typical; clk 0.5 ns, ring_clk 1.5 ns | 143.86 ps; port skew clk 0.369 ns, ring_clk 0.174 ns; top-touch-1 137.77 ps | top sign-off, top-reroute-4 | met |
| Top electrical limits | Liberty limits | pass | top sign-off, top-reroute-4 | met |
| Top DRC, LVS, antenna, routing, equivalence, RTL comparison | clean | clean (DRC 3,913 s) | top sign-off, top-reroute-4 | met |
| Top static IR drop | 0.6% | VDD 0.41%, VSS 0.47% | top sign-off, top-reroute-4 | met |
| Antenna ratios, strict deck over the top GDS | 200 without a diode | no marker; top-touch-1 200.58 on one net | checks/antenna_strict.sh on top-reroute-4 | met |
| Flat timing, both levels | slack at least 0 | setup +0.020 ns (func, slow), hold +0.027 ns (fast); top-touch-1 setup -0.066 ns | checks/flat_timing.tcl on top-reroute-4 | met, thin margin |
| Clock gating | at least 92% of flops | 93.6% | checks/gating.py on the final netlists of top-reroute-4 | met |
| Idle power | at most 15% of full load, no SRAM enabled | 4.6%, no SRAM enabled | checks/power.sh on the final netlists of top-reroute-4, typical, with parasitics | met |
| Partial load power | at most 65% of full load | 60.6% | checks/power.sh on the final netlists of top-reroute-4 | met |
| BIST on all nine macros | pass in final-netlist simulation | pass | checks/bist_flat.sh on top-reroute-4 | met |
| Scan shift, 16 chains | every chain shifts | pass, longest 1,519 flops | checks/scan_shift.sh on top-reroute-4 | met |
| Four-state, control outputs known after reset | no unknown | none unknown (scan_out held at 0 while test_mode is 0); top-touch-1 scan_out unknown | checks/fourstate.sh on top-reroute-4 | met |

## Build and test

The tools are those of the machine image: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. The sign-off tool `signoff` is required: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off.

    make ci                 # the test command (about 20 minutes): model tests, bench, coverage and mutants,
                            # lane flow to global placement, early checks, floorplan, gating and four-state checks
    make signoff            # both levels to GDS, signoff on the lane and the top, then the project's own checks
    make layout             # both levels to GDS (make handoff copies the views under build/handoff)
    make lane-place         # lane partition: synthesis, floorplan, placement
    make top-place          # top level on the placed lane's abstract
    python3 model/gen_cases.py   # regenerate tests/cases from the reference model

`build/` holds every result and can be deleted; a stage runs again only when the
content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, verification plan, design review |
| rtl/ | SystemVerilog: package, wrappers (rtl/lib), lane (rtl/lane), top (rtl/top) |
| model/ | bit-exact reference model, case generator, model tests |
| tb/ | self-checking top-level testbench |
| tests/cases/ | generated test cases, one folder per bench run; tests/cases/checks holds a bad input for each own check, on which that check must fail |
| constraints/ | SDC by block and mode |
| flow/ | Tcl flow: shared procedures, per-stage scripts, per-block setup and floorplan |
| designs/, signoff/ | sign-off configurations; the locked limits are signoff/*.limits.toml |
| checks/ | the project's own checks: floorplan and scan, clock gating, four-state, flat timing and insertion delay, power, scan shift, flat BIST, strict antenna ratios |
| ci/ | the top's black-box synthesis settings for CI's early check |
| runs/ | run table, records and signoff.csv |

## Status

Figures here are from commits 4a7ed96 (the top's run of record top-reroute-4),
9b75a22 (the lane's run of record lane-touch-5) and 5eab0bc (one `make
signoff`); runs/runs.rst lists the runs with a record of each.

Closed: specification, interface and review table; reference model and cases;
RTL at full size, frozen at commit e9d211e; testbench passing every run at both
levels, with coverage and mutants; both levels routed to GDS by `make`, with an
ECO stage and a touch-up stage at each level and a reroute stage at the top.
Both levels give SIGNOFF PASS. The lane's run lane-touch-5 passes 29 checks
(runs/lane_touch.rst). The top's run top-reroute-4 passes 30, among them DRC,
LVS, equivalence, the RTL comparison, gate simulation, crossings, the
electrical and clock limits, IR drop (VDD 0.41%, VSS 0.47%), setup (+0.058 ns)
and hold (+0.028 ns) in every mode at every corner (runs/top_reroute.rst). The own
checks on its final netlists pass flat timing over both levels in every mode
at both corners (setup +0.020 ns, hold +0.027 ns, insertion delay 4.471 ns),
the top's floorplan and scan chains, clock gating (93.6%), idle and
partial-load power (4.6% and 60.6% of full load), the four-state simulation,
the scan shift through all 16 chains, the flat BIST on all nine SRAMs and the
strict antenna deck over the top GDS.

The top's reroute stage routes again, in a session of its own, every net that
the ECO's incremental global route took over twice its pin span (22 nets, two
of them clock nets of about 5 mm for 1 mm of pins), gates each scan_out with
test_mode, and puts a diode on each gate pin above 95% of a cumulative antenna
ratio. The touch-up after it shortens hold cells that the earlier clocks left
on setup paths, gives sg13g2_buf_8 drivers to lane inputs that saw slow edges
(the lane's views take ideal edges), and moves the latest top registers to
earlier clock nets close by.

One `make signoff` at commit 5eab0bc, on a clean checkout whose build folder
kept every stage (all 26 stage keys unchanged, so nothing was built again),
gave SIGNOFF PASS pss_lane (29 passed) and SIGNOFF PASS bogda_pss (31 passed,
DRC 3,571 s) and ran the own checks, of which 8 of 9 pass (the lane's utilization fails). A build of both levels from an empty
build folder, with the stage inputs of commit 4a7ed96 at 8 threads, reproduced
every database, netlist, DEF and timing view of both levels bit for bit, and
its SPEF files differ only in their date line.

Open, with its figure in signoff/pending:

- Lane utilization 52.8% against 52% (checks/floorplan.tcl on lane-touch-5).
  Meeting it takes a larger lane outline, about 1.5% more core area, and so a
  new lane and top layout.

Known weaknesses: the setup margins are thin (lane 11.5 ps, top 58 ps,
flat 20 ps); the lane's timing views are scalar, written with ideal input edges,
so the top sees neither the slew at a lane input nor its cost inside the lane,
and only flat timing checks them; the ECO's incremental global route can detour
long nets, and the reroute stage mends only nets over twice their pin span; the
flat BIST does not detect two swapped SRAM data bits, which LVS and equivalence
cover; the top ECO's routing runs in the ECO's own session and can spend twenty
minutes or more in one single-threaded router iteration; the power and
four-state checks read the kit's cell Liberty, a newer revision than the one
that the flow and sign-off time with.

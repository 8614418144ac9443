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

The design is **not signed off**. Both levels give SIGNOFF PASS from the
sign-off tool, but the project's own checks do not all pass, and the top's setup
margin is 5 ps. The RTL is frozen, the reference model and the testbench are
complete at full size, and both levels are routed to GDS by `make`. The lane
partition's sign-off run (lane-touch-5) gives SIGNOFF PASS with 29 checks
passed, setup +0.0115 ns and hold +0.0324 ns. The top's run of record,
top-touch-1, gives SIGNOFF PASS with 30 checks passed, setup +0.005 ns and hold
+0.033 ns. Its own checks miss flat timing across both levels (setup
-0.066 ns), the insertion delay (5.563 ns against 4.6 ns), the four-state check
of scan_out, the lane's utilization and one net of the strict antenna check.
See Status.

![Routed lane partition pss_lane, 1,602 x 775 um (run lane-touch-5)](doc/images/pss_lane_layout.png)

![Routed top bogda_pss after the ECO and touch-up of run top-touch-1, 6,487 x 1,081 um](doc/images/bogda_pss_layout.png)

![Routing congestion of the top's global route (run top-route-7, rebuilt top)](doc/images/bogda_pss_congestion.png)

## Targets and results

Figures name their run; runs are listed in runs/runs.rst with a record of each.
The lane's sign-off figures are from `signoff run signoff/pss_lane.toml --record` on
the lane of run lane-touch-5 (commit 9b75a22; runs/signoff.csv). The top's are
from `signoff run signoff/bogda_pss.toml --record` on the top of run top-touch-1
(commit 431618b, flow of commit 4e3ea2a, on the lane of run lane-touch-5), and the own checks (`make
own-checks`) ran on the final netlists and parasitics of the top-touch-1 and
lane-touch-5 sign-off runs, with flat timing from the check of commit
042514b. Figures of top-eco-5 (commit 1cef90b) are given where they differ.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput, hypotheses per cycle | 32 | 32 | signoff bench, workload | met (RTL) |
| Latency, last pixel to result word | at most 24 cycles | 20 | signoff bench, workload | met (RTL) |
| Lane cells (plan) | about 17,000 placed | 20,632 synthesized, 27,495 placed | lane-eco-5 | over the estimate |
| Lane setup, slow corner, 140 MHz | slack at least 0 | +0.0115 ns | lane sign-off, lane-touch-5 | met, thin margin |
| Lane hold, slow and fast | slack at least 0 | +0.0324 ns | lane sign-off, lane-touch-5 | met |
| Lane electrical and clock-pin slew | Liberty limits, 150 ps | worst SRAM output 55.44 fF (limit 64); clock pins 131.88 ps | lane sign-off, lane-touch-5 | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | lane sign-off, lane-touch-5 | met |
| Insertion delay, both levels | at most 4.6 ns | 5.563 ns flat (u_select/_12144_/CLK); top-eco-5 6.062 ns | checks/flat_timing.tcl on top-touch-1 | missed |
| Lane utilization | 52% after routing | 52.8% | checks/floorplan.tcl on lane-touch-5 | missed by 0.8 points |
| Lane DRC, LVS, antenna | clean | clean | lane sign-off, lane-touch-5 | met |
| Lane static IR drop | 1.0% | pass (pin-fed) | lane sign-off, lane-touch-5 | met |
| Channels between lanes | at most 25 um | 20.16 um | top-place-2 | met at placement |
| Strip aspect | 6:1 | 6.00:1 (6,486.72 x 1,081.08 um) | top-place-2 | met at placement |
| Top setup, slow corner, 140 MHz | slack at least 0 | +0.005 ns; top-eco-5 -0.006 ns | top sign-off, top-touch-1 | met, thin margin |
| Top hold, every mode, slow and fast | slack at least 0 | +0.033 ns | top sign-off, top-touch-1 | met |
| Top clock-pin slew and port skew | 150 ps at typical; clk 0.5 ns, ring_clk 1.5 ns | 137.77 ps; port skew 0.370 ns; top-eco-5 2,801.5 ps and ring_clk skew 2.059 ns | top sign-off, top-touch-1 | met |
| Top electrical limits | Liberty limits | pass; top-eco-5 slew 3.152 ns on one ring_clk net | top sign-off, top-touch-1 | met |
| Top DRC, LVS, antenna, routing, equivalence, RTL comparison | clean | clean (DRC 3,214 s) | top sign-off, top-touch-1 | met |
| Top static IR drop | 0.6% | VDD 0.41%, VSS 0.47%; top-eco-5 VDD 0.570%, VSS 0.471% | top sign-off, top-touch-1 | met |
| Antenna ratios, strict deck over the top GDS | 200 without a diode | 200.58 on one net (u_ingress/net13306); top-eco-5 none over | checks/antenna_strict.sh on top-touch-1 | missed by 0.3% |
| Flat timing, both levels | slack at least 0 | func setup -0.066 ns (slow), hold +0.024 ns (fast); top-eco-5 -0.467 and -0.087 ns | checks/flat_timing.tcl on top-touch-1 | missed |
| Clock gating | at least 92% of flops | 93.6% | checks/gating.py on the final netlists of top-touch-1 | met |
| Idle power | at most 15% of full load, no SRAM enabled | 4.6%, no SRAM enabled | checks/power.sh on the final netlists of top-touch-1, typical, with parasitics | met |
| Partial load power | at most 65% of full load | 60.6% | checks/power.sh on the final netlists of top-touch-1 | met |
| BIST on all nine macros | pass in final-netlist simulation | pass | checks/bist_flat.sh on top-touch-1 | met |
| Scan shift, 16 chains | every chain shifts | pass, longest 1,519 flops | checks/scan_shift.sh on top-touch-1 | met |
| Four-state, control outputs known after reset | no unknown | scan_out unknown until loaded | checks/fourstate.sh on top-touch-1 | missed |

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

Figures here are from commits 431618b (the top's run of record top-touch-1,
flow of commit 4e3ea2a), 1cef90b (the top's earlier sign-off run top-eco-5) and
9b75a22 (the lane's run of record lane-touch-5); runs/runs.rst lists the runs
with a record of each.

Closed: specification, interface and review table; reference model and cases;
RTL at full size, frozen at commit e9d211e; testbench passing every run at both
levels, with coverage and mutants; both levels routed to GDS by `make`, with an
ECO stage and a touch-up stage at each level. Both levels give SIGNOFF PASS.
The lane's run lane-touch-5 passes 29 checks (runs/lane_touch.rst). The top's
run top-touch-1 passes 30, among them DRC, LVS, equivalence, the RTL
comparison, gate simulation, crossings, the electrical and clock limits (clock
pins 137.77 ps at the typical corner, port skew 0.370 ns), IR drop (VDD 0.41%,
VSS 0.47%), setup (+0.005 ns) and hold (+0.033 ns) in every mode at every
corner (runs/top_eco_6.rst). The own checks on its final netlists pass the
top's floorplan, clock gating (93.6%), idle and partial-load power (4.6% and
60.6% of full load), the scan shift through all 16 chains and the flat BIST on
all nine SRAMs.

One `make signoff` at commit 7e5db2f, on a clean checkout whose build folder
kept every stage (all stage keys unchanged, so nothing was routed again), gave
SIGNOFF PASS pss_lane (29 passed) and SIGNOFF PASS bogda_pss (31 passed, DRC
3,065 s) and ran the own checks, of which 5 of 9 pass. A build from an empty
build folder was not run in this pass.

The top's ECO now splits a slow clock driver where its loads lie apart and
moves none to the centre of loads that are spread, buffers the lockup latches
that drive the lanes' scan inputs, and gives the input ports 0.25 ns of hold
slack at the top, since the port budgets count from the mean clock arrival,
which in flat timing takes in the lanes' registers too. A touch-up stage after
it removes chains of rebuffer cells that setup repair had strung on a side path.
Flat timing now reads the cells' Liberty of the flow platform, which the flow
and sign-off use; the kit's newer copy read a lane path 0.34 ns slower.

Open, each with its figure in signoff/pending:

- Flat timing: func setup -0.066 ns at the slow corner on a path from the top
  into lane 0 (u_row_header/_2160_ to u_lane0/u_control/_374_), which the
  lane's timing view hides, and -0.059 ns at res_data[18] against the mean
  clock arrival over both levels. Hold is met in every mode.
- Insertion delay 5.563 ns flat against 4.6 ns at `u_select/_12144_/CLK`. The
  twin that the ECO's split gave its clock leaf hangs on a 0.66 pF wire, which
  the ECO's incremental global route took round the lanes through the channels.
- Four-state simulation of the final netlists: scan_out is unknown after reset
  until the chain-end flops, which have no reset, are loaded.
- Lane utilization 52.8% against 52%.
- Strict antenna deck over the top GDS: one net at a ratio of 200.58 against
  200, which the kit's deck and sign-off's antenna check pass.

Known weaknesses: the setup margins are thin (lane 11.5 ps, top 5 ps); the
ECO's incremental global route detours some long clock nets round the lanes
(5.0 mm of wire for 1.4 mm of pins in one stopped run), which no stage guards
against; the flat BIST does not detect two swapped SRAM data bits, which LVS and
equivalence cover; the top ECO's routing runs in the ECO's own session and can
spend twenty minutes or more in one single-threaded router iteration; the power
and four-state checks read the kit's cell Liberty, a newer revision than the one
that the flow and sign-off time with.

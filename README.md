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

The design is **not signed off**. The RTL is frozen, the reference model and the
testbench are complete at full size, and both levels are routed to GDS by `make`.
The lane partition is signed off: its sign-off run (run lane-touch-5) gives
SIGNOFF PASS with 29 checks passed, setup +0.0115 ns and hold +0.0324 ns. The
top's run of record is still top-eco-3 (SIGNOFF OPEN, 24 checks passing), which
misses setup by 0.214 ns, static IR drop (4.74% against 0.6%), clock-pin slew
and port skew, slew and capacitance on fanout buffers, and the RTL comparison of
the select tree. The causes of all five were found and mended in the flow, and
probes on copies met IR, rtl, slack, electrical and clock slew (see Status), but
the rebuilt top (run top-route-6) stalled in detailed routing and has no
sign-off run yet.

![Routed lane partition pss_lane, 1,602 x 775 um (run lane-touch-5)](doc/images/pss_lane_layout.png)

![Routed top bogda_pss after the ECO of run top-eco-3, 6,487 x 1,081 um; not signed off](doc/images/bogda_pss_layout.png)

![Routing congestion of the top's global route (run top-route-3)](doc/images/bogda_pss_congestion.png)

## Targets and results

Figures name their run; runs are listed in runs/runs.rst with a record of each.
The lane's sign-off figures are from `signoff run signoff/pss_lane.toml --record` on
the lane of run lane-touch-5 (commit 9b75a22; runs/signoff.csv). The top's are
from `signoff run signoff/bogda_pss.toml --record` on the top of run top-eco-3
(commit bafd74d, on the lane of run lane-eco-6), and the own checks ran on the
final netlists and parasitics of the top-eco-3 and lane-eco-6 sign-off runs.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput, hypotheses per cycle | 32 | 32 | signoff bench, workload | met (RTL) |
| Latency, last pixel to result word | at most 24 cycles | 20 | signoff bench, workload | met (RTL) |
| Lane cells (plan) | about 17,000 placed | 20,632 synthesized, 27,495 placed | lane-eco-5 | over the estimate |
| Lane setup, slow corner, 140 MHz | slack at least 0 | +0.0115 ns | lane sign-off, lane-touch-5 | met, thin margin |
| Lane hold, slow and fast | slack at least 0 | +0.0324 ns | lane sign-off, lane-touch-5 | met |
| Lane electrical and clock-pin slew | Liberty limits, 150 ps | worst SRAM output 55.44 fF (limit 64); clock pins 131.88 ps | lane sign-off, lane-touch-5 | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | lane sign-off, lane-touch-5 | met |
| Insertion delay, both levels | at most 4.6 ns | 4.754 ns flat (u_delay_collar/_085_/CLK) | checks/flat_timing.tcl on top-eco-3 | missed |
| Lane utilization | 52% after routing | 52.8% | checks/floorplan.tcl on lane-touch-5 | missed by 0.8 points |
| Lane DRC, LVS, antenna | clean | clean | lane sign-off, lane-touch-5 | met |
| Lane static IR drop | 1.0% | pass (pin-fed) | lane sign-off, lane-touch-5 | met |
| Channels between lanes | at most 25 um | 20.16 um | top-place-2 | met at placement |
| Strip aspect | 6:1 | 6.00:1 (6,486.72 x 1,081.08 um) | top-place-2 | met at placement |
| Top setup, slow corner, 140 MHz | slack at least 0 | -0.214 ns on 2 endpoints; +0.021 ns in a probe of the new ECO | top sign-off, top-eco-3; `--only slack,clocks,electrical` on ECO trial 2 (runs/top_rebuild.rst) | missed in the run of record |
| Top hold, every mode, slow and fast | slack at least 0 | +0.034 ns | top sign-off, top-eco-3 | met |
| Top DRC, LVS, antenna, routing, equivalence | clean | clean | top sign-off, top-eco-3 | met |
| Top static IR drop | 0.6% | VDD 4.74%, VSS 2.46%; with the new grid VDD 0.40%, VSS 0.42% (probe) | top sign-off, top-eco-3; sign-off's ir scripts on its database with the grid of commit bfb5f9e | missed in the run of record |
| Flat timing, both levels | slack at least 0 | func setup -0.543 ns, hold -0.030 ns at the fast corner | checks/flat_timing.tcl on top-eco-3 | missed |
| Clock gating | at least 92% of flops | 93.6% | checks/gating.py on the final netlists of top-eco-3 | met |
| Idle power | at most 15% of full load, no SRAM enabled | 4.5% (9.35 of 209.8 mW), no SRAM enabled | checks/power.sh on the final netlists of top-eco-3, typical, with parasitics | met |
| Partial load power | at most 65% of full load | 60.6% (132.0 of 218.0 mW) | checks/power.sh on the final netlists of top-eco-3 | met |
| BIST on all nine macros | pass in final-netlist simulation | pass | checks/bist_flat.sh on top-eco-3 | met |
| Scan shift, 16 chains | every chain shifts | pass, longest 1,519 flops | checks/scan_shift.sh on top-eco-3 | met |
| Four-state, control outputs known after reset | no unknown | scan_out unknown until loaded | checks/fourstate.sh on top-eco-3 | missed |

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
| tests/cases/ | generated test cases, one folder per bench run |
| constraints/ | SDC by block and mode |
| flow/ | Tcl flow: shared procedures, per-stage scripts, per-block setup and floorplan |
| designs/, signoff/ | sign-off configurations; the locked limits are signoff/*.limits.toml |
| checks/ | the project's own checks: floorplan and scan, clock gating, four-state, flat timing and insertion delay, power, scan shift, flat BIST |
| ci/ | the top's black-box synthesis settings for CI's early check |
| runs/ | run table, records and signoff.csv |

## Status

Figures here are from commit bafd74d (the top's run of record top-eco-3),
9b75a22 (the lane's run of record lane-touch-5) and the probes named;
runs/runs.rst lists the runs with a record of each.

Closed: specification, interface and review table; reference model and cases;
RTL at full size, frozen at commit e9d211e; testbench passing every run at both
levels, with coverage and mutants; both levels routed to GDS by `make`, with an
ECO stage at each level. The lane is signed off (SIGNOFF PASS, 29 passed, run
lane-touch-5): a touch-up stage after its ECO splits slow clock leaves between a
buffer and its twin, buffers SRAM outputs near their 64 fF limit, gives the
collars' address registers their early clock back and trades hold cells by
timed swaps (runs/lane_touch.rst). The top's sign-off run top-eco-3 (SIGNOFF
OPEN, 24 passed) passes hold in every mode, DRC, LVS, equivalence, gate
simulation, crossings, routing, antenna, grid, power (161 mW on the workload),
mutants and coverage; its figures are in runs/signoff.csv. The flat BIST on all
nine SRAMs, the scan shift through all 16 chains, clock gating (93.6%), idle
(4.5%) and partial-load (60.6%) power and the top's floorplan checks pass on the
final netlists of top-eco-3.

Mended in the flow since top-eco-3, each measured on a copy (runs/top_rebuild.rst):

- Power grid: the lanes' TopMetal1 pins stopped 3 um short of the band's
  straps, so the band drew its current through one strap. TopMetal2 bridges
  join every lane pin to the band, and sign-off's own IR scripts read VDD
  0.40% and VSS 0.42% (limit 0.6%) on the top-eco-3 database with the new grid.
- Synthesis: opt_mem_widen had paired the select tree's register words and
  renamed them. Mapping the arrays first lets the rtl check prove all 7,260
  registers of the new netlist.
- ECO: hold cells on failing setup paths are shortened within their hold
  slack, extracted limit misses are buffered in every round, and slow clock
  leaves get a twin. A sign-off probe on an ECO trial passed slack (setup
  +0.021 ns, hold +0.034 ns), electrical and clock-pin slew.
- Clock stage: the delay line's early clock is tapped from an ungated net.

Open, each with its figure in signoff/pending:

- The rebuilt top (run top-route-6) stalled in its detailed route: the second
  antenna round's third guides-tiles iteration ran on one thread at 96
  violations for over two hours, where top-route-5 took 49 minutes. The top
  has no sign-off run with the changes above, so its run of record misses
  slack, clocks, electrical, IR, rtl and levels.
- Top port skew: in the ECO probe, `u_row_header/_2179_/CLK` stood 0.538 ns
  after the port registers' mean (limit 0.5), its clock gate behind 15 of the
  clock tree's delay buffers. An ECO step that clocked such a gate from up the
  chain was tried by hand, but that trial's route stalled as well, and the step
  is not in the flow.
- Flat timing: func setup -0.543 ns (a top-to-lane path that the lane's input
  budget hides), hold -0.030 ns at pixel inputs, insertion delay 4.754 ns flat
  against 4.6 ns (top-eco-3).
- Four-state simulation of the final netlists: scan_out is unknown after reset
  until the chain-end flops, which have no reset, are loaded.
- Lane utilization 52.8% against 52%.

Known weaknesses: the lane's setup margin is 11.5 ps; the flat BIST does not
detect two swapped SRAM data bits, which LVS and equivalence cover; the
antennas of nets across the lane edge rest on the diodes placed beside the lane
pins, and a stricter antenna deck than sign-off's was not run over the top's
GDS; the new TopMetal2 bridges have not been through DRC; the top's detailed
route can spend hours in one router iteration on a single thread; the ECO
trials ran on the route of top-route-5, whose lane views predate the lane's
touch-up.

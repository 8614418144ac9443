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
testbench are complete at full size, and the lane is routed to GDS: its sign-off
run passes 26 checks including setup (+0.011 ns), hold (+0.032 ns), DRC, LVS, IR
drop, power, equivalence and gate simulation, with two clock pins at 159 ps and
one SRAM output at 64.21 fF still open. The top level is placed, clock-tree built
and routed in detail by a time-boxed script (0 router violations, 20 antenna
nets) but has no extraction, GDS or sign-off run yet (see Status).

![Routed lane partition pss_lane, 1,602 x 775 um (run lane-eco-6)](doc/images/pss_lane_layout.png)

![Top bogda_pss after the time-boxed detailed route of run top-route-4, 6,487 x 1,081 um; not signed off](doc/images/bogda_pss_layout.png)

## Targets and results

Figures name their run; runs are listed in runs/runs.rst with a record of each.
The lane's sign-off figures are from `signoff run signoff/pss_lane.toml --record` on
the lane of run lane-eco-6 (commit a4c2c05; runs/signoff.csv, recorded at d11f8d9).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput, hypotheses per cycle | 32 | 32 | signoff bench, workload | met (RTL) |
| Latency, last pixel to result word | at most 24 cycles | 20 | signoff bench, workload | met (RTL) |
| Lane cells (plan) | about 17,000 placed | 20,632 synthesized, 27,495 placed | lane-eco-5 | over the estimate |
| Lane setup, slow corner, 140 MHz | slack at least 0 | +0.011 ns | lane sign-off, lane-eco-6 | met, thin margin |
| Lane hold, slow and fast | slack at least 0 | +0.032 ns | lane sign-off, lane-eco-6 | met |
| Lane electrical and clock-pin slew | Liberty limits, 150 ps | SRAM 1 A_DOUT[13] 64.21 fF (limit 64); 2 clock pins at 159.1 ps | lane sign-off, lane-eco-6 | open |
| Insertion delay, both levels | at most 4.6 ns | 4.107 ns to the lane registers by the top tree and the lane view (not measured flat) | top-route-3 | open: not flat |
| Lane utilization | 52% after routing | 52.8% | checks/floorplan.tcl on lane-eco-6 | missed by 0.8 points |
| Lane DRC, LVS, antenna | clean | clean | lane sign-off, lane-eco-6 | met |
| Lane static IR drop | 1.0% | pass (pin-fed) | lane sign-off, lane-eco-6 | met |
| Channels between lanes | at most 25 um | 20.16 um | top-place-2 | met at placement |
| Strip aspect | 6:1 | 6.00:1 (6,486.72 x 1,081.08 um) | top-place-2 | met at placement |
| Top static IR drop | 0.6% | | | open: top not routed |
| Clock gating | at least 92% of flops | 93.6% | checks/gating.py on the synthesized netlists | open: final netlists |
| Idle power | at most 15% of full load, no SRAM enabled | 0.6%, no SRAM enabled | checks/power.sh on placed netlists | open: final netlists |
| Partial load power | at most 65% of full load | 57.1% | checks/power.sh on placed netlists | open: final netlists |
| BIST on all nine macros | pass in final-netlist simulation | passes on placed netlists | checks/bist_flat.sh | open: final netlists |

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

Figures here are from commit a4c2c05 and the runs named; runs/runs.rst lists them.

Closed: specification, interface and review table; reference model and cases;
RTL at full size, frozen at commit e9d211e; testbench passing every run at both
levels, with coverage and mutants; the lane routed to GDS with its ECO in place
(useful skew at capture registers, buffers beside drivers of extracted limit
misses, hold on extracted parasitics, scan ports buffered), setup and hold met in
its sign-off run, 26 checks passing (runs/lane_eco_3.rst); the top's scan_in
constraint for the ring_clk chains mended in every mode; the top's global route
without detours through the lane channels (runs/top_groute_2.rst).

Open:

- Lane: two clock pins at 159.1 ps against 150 ps at typical and SRAM 1 A_DOUT[13]
  at 64.21 fF against 64 fF; utilization 52.8% against 52%.
- Top: the make stage of the detailed route hung twice inside an antenna round
  (runs/top_route_1.rst). A time-boxed route by hand,
  flow/bogda_pss/detail_route_boxed.tcl (not part of make), reached 0 router
  violations with 20 antenna nets left. The top has no ECO, extraction, GDS or
  sign-off run, so its timing, IR drop, DRC and LVS are not judged; on global
  routes before any repair it read WNS -0.63 ns and hold -0.39 ns.
- The project's own checks on the final netlists (flat timing, insertion delay,
  power, scan shift, BIST, gating, four-state on final netlists) wait for the top's
  sign-off run, which writes the top's final netlist and parasitics. They pass on
  placed netlists (CI and earlier runs).

Each miss stands in signoff/pending with its figure.

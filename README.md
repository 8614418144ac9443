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
The lane's sign-off run passes 26 checks including setup (+0.011 ns), hold
(+0.032 ns), DRC, LVS, IR drop, power, equivalence and gate simulation, with two
clock pins at 159 ps and one SRAM output at 64.21 fF still open. The top's
sign-off run (run top-eco-3, SIGNOFF OPEN with 24 checks passing) passes hold
in every mode, DRC, LVS, equivalence, gate simulation, crossings, routing and
antennas, and misses setup by 0.214 ns on 2
endpoints, static IR drop (4.74% against 0.6%, a power grid fault), clock-pin
slew and port skew on a few pins, slew and capacitance on first-round fanout
buffers, and the RTL comparison of the select tree (see Status).

![Routed lane partition pss_lane, 1,602 x 775 um (run lane-eco-6)](doc/images/pss_lane_layout.png)

![Routed top bogda_pss after the ECO of run top-eco-3, 6,487 x 1,081 um; not signed off](doc/images/bogda_pss_layout.png)

![Routing congestion of the top's global route (run top-route-3)](doc/images/bogda_pss_congestion.png)

## Targets and results

Figures name their run; runs are listed in runs/runs.rst with a record of each.
The lane's sign-off figures are from `signoff run signoff/pss_lane.toml --record` on
the lane of run lane-eco-6 (commit a4c2c05; runs/signoff.csv, recorded at d11f8d9).
The top's are from `signoff run signoff/bogda_pss.toml --record` on the top of run
top-eco-3 (commit bafd74d), and the own checks ran on the final netlists and
parasitics of those two sign-off runs.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput, hypotheses per cycle | 32 | 32 | signoff bench, workload | met (RTL) |
| Latency, last pixel to result word | at most 24 cycles | 20 | signoff bench, workload | met (RTL) |
| Lane cells (plan) | about 17,000 placed | 20,632 synthesized, 27,495 placed | lane-eco-5 | over the estimate |
| Lane setup, slow corner, 140 MHz | slack at least 0 | +0.011 ns | lane sign-off, lane-eco-6 | met, thin margin |
| Lane hold, slow and fast | slack at least 0 | +0.032 ns | lane sign-off, lane-eco-6 | met |
| Lane electrical and clock-pin slew | Liberty limits, 150 ps | SRAM 1 A_DOUT[13] 64.21 fF (limit 64); 2 clock pins at 159.1 ps | lane sign-off, lane-eco-6 | open |
| Insertion delay, both levels | at most 4.6 ns | 4.754 ns flat (u_delay_collar/_085_/CLK) | checks/flat_timing.tcl on top-eco-3 | missed |
| Lane utilization | 52% after routing | 52.8% | checks/floorplan.tcl on lane-eco-6 | missed by 0.8 points |
| Lane DRC, LVS, antenna | clean | clean | lane sign-off, lane-eco-6 | met |
| Lane static IR drop | 1.0% | pass (pin-fed) | lane sign-off, lane-eco-6 | met |
| Channels between lanes | at most 25 um | 20.16 um | top-place-2 | met at placement |
| Strip aspect | 6:1 | 6.00:1 (6,486.72 x 1,081.08 um) | top-place-2 | met at placement |
| Top setup, slow corner, 140 MHz | slack at least 0 | -0.214 ns on 2 endpoints | top sign-off, top-eco-3 | missed |
| Top hold, every mode, slow and fast | slack at least 0 | +0.034 ns | top sign-off, top-eco-3 | met |
| Top DRC, LVS, antenna, routing, equivalence | clean | clean | top sign-off, top-eco-3 | met |
| Top static IR drop | 0.6% | VDD 4.74%, VSS 2.46% | top sign-off, top-eco-3 | missed: grid |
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

Figures here are from commit bafd74d (the top) and a4c2c05 (the lane) and the runs
named; runs/runs.rst lists them with a record of each.

Closed: specification, interface and review table; reference model and cases;
RTL at full size, frozen at commit e9d211e; testbench passing every run at both
levels, with coverage and mutants; both levels routed to GDS by `make`, with an
ECO stage at each level. The lane's sign-off run passes 26 checks, with setup and
hold met (runs/lane_eco_3.rst). The top's ECO (runs/top_eco_2.rst) repairs in func
with the SDC's case analysis, buffers slow stages on failing paths, and moves the
delay line's early clock off the ring's copy gate, where the clock tree stage had
tapped it. The top's sign-off run (SIGNOFF OPEN, 24 passed) passes hold in every mode,
DRC, LVS, equivalence, gate simulation, crossings, routing, antenna, grid, power
(161 mW on the workload), mutants and coverage; its figures are in
runs/signoff.csv.
The flat BIST on all nine SRAMs, the scan shift through all 16 chains, clock
gating (93.6%), idle (4.5%) and partial-load (60.6%) power and the top's
floorplan checks pass on the final netlists.

Open, each with its figure in signoff/pending:

- Top setup -0.214 ns on 2 lane-to-select endpoints. The lane sums fan out over
  about 1.7 mm of the band to the select unit, which placement spread along it.
- Top static IR drop 4.74% (VDD) against 0.6% at the die's west end. Only the
  centerline pair of the east-west TopMetal2 straps is fed, so the floorplan's
  grid needs more feed paths; an ECO cannot mend it.
- Top electrical (18 slew and 6 capacitance pins on fanout buffers of the first
  ECO round) and clocks (port skew 0.574 ns at one register, 5 clock pins at
  219 ps on leaf nets spread over 1.3 mm).
- Top RTL comparison: 461 registers of the select tree and refine unit are not
  matched to the RTL after synthesis removed constant index bits; equivalence to
  the synthesized netlist and gate simulation pass.
- Flat timing: func setup -0.543 ns (a top-to-lane path that the lane's input
  budget hides), hold -0.030 ns at pixel inputs, insertion delay 4.754 ns flat
  against 4.6 ns.
- Four-state simulation of the final netlists: scan_out is unknown after reset
  until the chain-end flops, which have no reset, are loaded.
- Lane: two clock pins at 159.1 ps against 150 ps and SRAM 1 A_DOUT[13] at
  64.21 fF against 64 fF; utilization 52.8% against 52%.

Known weaknesses: the clock tree stage picks the delay line's early clock by
arrival and distance alone (the ECO corrects it); the flat BIST does not detect
two swapped SRAM data bits, which LVS and equivalence cover; the antennas of
nets across the lane edge rest on the diodes placed beside the lane pins, and a
stricter antenna deck than sign-off's was not run over the top's GDS; the top's detailed
route spends 49 minutes in one router iteration on a single thread, and the
stage takes about 85 minutes at 8 threads.

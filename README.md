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
testbench are complete at full size, and the lane is routed to GDS with sign-off
passing DRC, LVS, IR drop, power, equivalence, gate simulation, coverage and
mutants. The lane still misses setup by 0.087 ns and the electrical and clock-slew
limits, and the top level has its clock tree and a global route without overflow
but is not yet routed in detail or signed off (see Status).

![Routed lane partition pss_lane, 1,602 x 775 um](doc/images/pss_lane_layout.png)

## Targets and results

Figures name their run; runs are listed in runs/runs.rst with a record of each.
The lane's sign-off figures are from `signoff run signoff/pss_lane.toml` at commit
2e59605 (runs/signoff.csv).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput, hypotheses per cycle | 32 | 32 | signoff bench, workload | met (RTL) |
| Latency, last pixel to result word | at most 24 cycles | 20 | signoff bench, workload | met (RTL) |
| Lane cells (plan) | about 17,000 placed | 20,632 synthesized, 26,745 placed | lane sign-off 2 | over the estimate |
| Lane setup, slow corner, 140 MHz | slack at least 0 | -0.087 ns (3 endpoints) | lane sign-off 2 | open |
| Lane hold, slow and fast | slack at least 0 | +0.019 ns | lane sign-off 2 | met |
| Lane electrical and clock-pin slew | Liberty limits, 150 ps | scan and test enables unbuffered, 272.6 ps on 7 pins | lane sign-off 2 | open |
| Insertion delay, both levels | at most 4.6 ns | about 4.23 ns: lane pins at 1.87 ns, latest lane register 2.36 ns after its pin (estimate, not flat) | top-cts-1, lane-route-1 | open: top not routed |
| Lane utilization | 52% after routing | 52.2% | lane sign-off 2 | met |
| Lane DRC, LVS, antenna | clean | clean | lane sign-off 2 | met |
| Lane static IR drop | 1.0% | 0.07% (pin-fed) | lane sign-off 2 | met |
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

Closed: specification, interface and review table; reference model and cases;
RTL at full size, frozen at commit e9d211e; testbench passing every run at both
levels, with coverage and mutants; the lane routed to GDS with 25 sign-off checks
passing; the top placed on the routed lane's views at 6:1, with its clock tree
(lane clock pins at 1.85 to 1.87 ns) and a global route without overflow.

Open: the top's detailed route, GDS and sign-off run, after a clock net in the
select unit (5.45 ns on global routes) and the scan-input constraint are mended
(runs/top_cts_1.rst). The lane's setup miss of 0.087 ns, its scan and test enables
without a buffer tree and one gated clock branch over the fanout limit. The ECO
stage in the committed scripts clears the slew and fanout misses on a copy of the
routed lane (runs/lane_eco_2.rst) but has not yet rebuilt the lane in place, so
the lane's figures above are from the database before it. The project's own
checks on the final netlists (flat timing, insertion delay, power, scan shift,
BIST) wait for the routed top. Each miss stands in signoff/pending with its
figure.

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

The design is **not signed off**. The RTL, the reference model and the testbench
are complete at full size, and the lane is placed. Routing, GDS and the sign-off
runs of the layout are open (see Status).

## Targets and results

Figures are from commit `e6af61f` unless a row names another. Runs are listed in
runs/runs.rst.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput, hypotheses per cycle | 32 | 32.00 | signoff bench, workload | met (RTL) |
| Latency, last pixel to result word | at most 24 cycles | 20 | signoff bench, workload | met (RTL) |
| Lane cells (plan) | about 17,000 placed | 20,051 synthesized, 24,320 placed | lane-place | over the estimate |
| Lane placed timing, slow corner | WNS no worse than -0.36 ns | -0.07 ns | lane-place | met |
| Core clock | 140 MHz | | | open: not routed |
| Insertion delay | at most 4.6 ns | | | open: no clock tree yet |
| Lane utilization | 52% after routing | 49.5% at placement | lane-place | open: not routed |
| Channels between lanes | at most 25 um | 20 um planned | | open: top not placed |
| Clock gating | at least 92% of flops | | | open |
| Idle power | at most 15% of full load, no SRAM enabled | | | open |
| Partial load power | at most 65% of full load | | | open |
| Static IR drop | 1.0% lane, 0.6% top | | | open |
| BIST on all nine macros | pass in final-netlist simulation | passes in RTL simulation | signoff bench, bist | open: no final netlist |

## Build and test

The tools are those of the machine image: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. The sign-off tool `signoff` is required: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off.

    make ci                 # the test command: model tests, bench and mutants, lane flow to placement, early checks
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
| runs/ | run table and records |

## Status

Closed: specification, interface and review table; reference model and cases;
RTL at full size; testbench passing every run at both levels; lane placed on its
floorplan with placed slow-corner timing within 5% of the period.

Open: the top's placement, clock trees, routing, GDS and hand-off views, and every
layout check of the sign-off runs. Each miss stands in signoff/pending with its
figure.

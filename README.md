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

Two faults of the top's configuration update path were mended in the RTL at
commit 7087ea9 (runs/top_upd.rst): UPD counted a copy that landed up to two
edges after the acceptance of a cell's last pixel, and a ring reset could split
a copy or pulse a second one. The lane's RTL did not change. The lane, built
again from the same stage inputs, gives SIGNOFF PASS with the figures of its run
of record, lane-antenna-1.

The top's 20 um VSS and VDD TopMetal2 supply straps lie 5 um apart, as the kit's
rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a parallel run of
more than 50 um. The technology LEF gives TopMetal2 a plain 2 um space, and the
kit's DRC deck checks that rule, and the other rules of space beside wide metal,
in a way that reports no marker, so sign-off's DRC also runs an own deck of
those rules (checks/wide_space.drc) at both levels. The top's run of record,
top-tm2-3 (runs/top_tm2.rst), laid out from synthesis with that floorplan, gives
SIGNOFF PASS (30 checks passed), with no marker of the own deck, and the 10 own
checks pass on it.

Release 1.0 is commit 5d4ab1f (doc/release-1.0.rst), on the RTL before the
update-path repair. At that commit both levels gave SIGNOFF PASS in recording
and release runs, with 10 of 10 own checks, also in a fresh clone whose build
folder started empty. No release has been made of the present RTL.

![Routed top bogda_pss, 6,487 x 1,081 um, four lanes along the south edge under the band of top logic (run top-tm2-3)](doc/images/bogda_pss_layout_small.png)

## Targets and results

Each figure names its run, and runs/runs.rst lists the runs with a record of
each. Sign-off figures come from `signoff run signoff/NAME.toml --record`
(runs/signoff.csv), the others from the project's own checks (`make
own-checks` and its targets) on the final netlists and parasitics of those
sign-off runs. The lane's run of record is lane-antenna-1 (stage inputs of
commit 973cebb, the same at the present commit). The top's is top-tm2-3: its
stages up to the reroute ran on the stage inputs of commit 573943e (run
top-tm2-1), the touch-up and later stages on those of commit 8f83e10, the same
at the present commit. Its sign-off, the own checks and the hand-off ran at
commit 6f03e06. The rows marked (RTL) come from the present RTL.

| Target | Required | Measured | Run, check | State |
|---|---|---|---|---|
| Throughput, hypotheses per cycle | 32 | 32 | sign-off bench, workload | met (RTL) |
| Latency, last pixel to result word | at most 24 cycles | 20 | sign-off bench, workload | met (RTL) |
| Lane utilization | 52% after routing (51.5 to 52.5% accepted) | 52.3% | lane-antenna-1, checks/floorplan.tcl | met |
| Lane outline | at most 1,265,000 um2 | 1,601.76 x 774.90 um, 1,241,204 um2 | lane-antenna-1, sign-off | met |
| Lane setup, slow corner, 140 MHz | slack at least 0 | +0.044 ns | lane-antenna-1, sign-off | met |
| Lane hold, every mode and corner | slack at least 0 | +0.034 ns | lane-antenna-1, sign-off | met |
| Lane clock-pin slew, port skew | 150 ps at typical, 0.5 ns | 136.51 ps, 0.381 ns | lane-antenna-1, sign-off | met |
| Lane electrical limits | Liberty limits | worst SRAM input slew 0.570 ns (limit 0.595) | lane-antenna-1, sign-off | met |
| Lane static IR drop | 1.0% | VDD 0.072%, VSS 0.078% | lane-antenna-1, sign-off | met |
| Lane DRC, LVS, antenna, equivalence | clean | clean; the own deck of space beside wide metal ran its 11 rules with no marker (commit 2d574b4) | lane-antenna-1, sign-off | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (30 with --release) | lane-antenna-1, sign-off | met |
| Top setup, slow corner, 140 MHz | slack at least 0 | +0.091 ns | top-tm2-3, sign-off | met |
| Top hold, every mode and corner | slack at least 0 | +0.030 ns | top-tm2-3, sign-off | met |
| Top clock-pin slew and port skew | 150 ps at typical; clk 0.5 ns, ring_clk 1.5 ns | 142.42 ps; port skew clk 0.285 ns, ring_clk 0.202 ns | top-tm2-3, sign-off | met |
| Top electrical limits | Liberty limits | worst SRAM input slew 0.468 ns (limit 0.595) | top-tm2-3, sign-off | met |
| Top DRC, LVS, antenna, routing, equivalence, RTL comparison, crossings | clean | clean (DRC 4,545 s, with the own deck of space beside wide metal) | top-tm2-3, sign-off | met |
| Space beside wide metal (M1.e, M1.f, Mn.e, Mn.f, TM2.bR), own deck in sign-off's DRC | no marker | no marker at either level | lane-antenna-1 (sign-off at commit 2d574b4), top-tm2-3 (sign-off at commit 6f03e06) | met |
| Top static IR drop | 0.6% | VDD 0.417%, VSS 0.429% | top-tm2-3, sign-off | met |
| Top outline | at most 7,160,000 um2 | 6,486.72 x 1,081.08 um, 7,012,663 um2 | top-tm2-3, sign-off | met |
| Strip aspect | 6:1 | 6.00:1 | top-tm2-3, checks/floorplan.tcl | met |
| Channels between lanes | at most 25 um | 20.16 um | top-tm2-3, checks/floorplan.tcl | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | top-tm2-3, sign-off | met |
| Flat timing, both levels | slack at least 0 | setup +0.045 ns (func, slow), hold +0.030 ns (fast) | top-tm2-3, checks/flat_timing.tcl | met |
| Insertion delay, both levels | at most 4.6 ns | 4.475 ns (u_window/_1892_/CLK) | top-tm2-3, checks/flat_timing.tcl | met |
| Static IR drop, both levels at 1.25 times the workload | 2% | VDD 0.808%, VSS 0.827% (top 0.683% and 0.693%, lane 0.124% and 0.133%) | top-tm2-3, make handoff (IR reports) | met |
| Clock gating | at least 92% of flops | 93.5% | top-tm2-3, checks/gating.py | met |
| Idle power | at most 15% of full load, no SRAM enabled | 5.2%, no SRAM enabled | top-tm2-3, checks/power.sh, typical, with parasitics | met |
| Partial load power | at most 65% of full load | 60.9% | top-tm2-3, checks/power.sh | met |
| BIST on all nine macros | pass in final-netlist simulation | pass | top-tm2-3, checks/bist_flat.sh | met |
| Scan shift, 16 chains | every chain shifts | pass, longest 1,519 flops | top-tm2-3, checks/scan_shift.sh | met |
| Four-state, control outputs known after reset | no unknown | none unknown | top-tm2-3, checks/fourstate.sh | met |
| Antenna ratios, strict deck over the top GDS | 200 without a diode | no marker | top-tm2-3, checks/antenna_strict.sh | met |
| Hand-off views | LEF matches GDS, Liberty matches flat timing | LEF matches GDS at both levels; Liberty within +1.6 ps and -11.2 ps of flat timing over 672 port checks | top-tm2-3, checks/views_abstract.py, checks/views_timing.tcl | met |

## Build and test

The tools are those of the machine image: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT` with the OpenROAD flow's platform in `$FLOW_HOME`, and ImageMagick
for `make pictures`. The sign-off tool
`signoff` is required: it is the project's sign-off, and only its SIGNOFF PASS
counts as signed off.

    make ci                 # the test command (about 20 minutes): model tests, bench, coverage and mutants,
                            # the lane testbench at 10 hypotheses, lane flow to global placement, early checks,
                            # floorplan, gating and four-state checks
    make signoff            # both levels to GDS, sign-off on the lane and the top, the hand-off, the own checks
    make signoff SIGNOFF_FLAGS=--release   # the same with sign-off's release bars (an open item fails)
    make layout             # both levels to GDS
    make handoff            # views, power and IR reports and a manifest under build/handoff (doc/integration.rst)
    make lane-place         # lane partition: synthesis, floorplan, placement
    python3 model/gen_cases.py   # regenerate tests/cases from the reference model
    python3 model/gen_lane_cases.py   # regenerate tests/cases/lane_h10, the lane testbench's case

`build/` holds every result and can be deleted. A stage runs again only when
the content of its inputs changes, and stages repeat exactly at a fixed thread
count (NUM_THREADS, 8 by default).

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, verification plan, design review, release note |
| rtl/ | SystemVerilog: package, wrappers (rtl/lib), lane (rtl/lane), top (rtl/top) |
| model/ | bit-exact reference model, case generator, model tests |
| tb/ | self-checking top-level testbench and its SRAM bench model, lane testbench at 10 hypotheses |
| tests/cases/ | generated test cases, one folder per bench run; tests/cases/checks holds a bad input for each own check, on which that check must fail |
| constraints/ | SDC by block and mode |
| flow/ | Tcl flow: shared procedures, per-stage scripts, per-block setup, hand-off scripts |
| designs/, signoff/ | sign-off configurations; the locked limits are signoff/*.limits.toml |
| checks/ | the project's own checks: floorplan and scan, clock gating, four-state, flat timing and insertion delay, power, scan shift, flat BIST, strict antenna ratios, hand-off views; and checks/wide_space.drc, an own deck that sign-off's DRC runs at both levels |
| ci/ | the top's black-box synthesis settings for CI's early check |
| runs/ | run table, records and signoff.csv |

## Closed and open

Closed:

- Specification, interface and review table, reference model and cases, RTL at
  full size (frozen at commit e9d211e, with the update-path repair of commit
  7087ea9), testbench passing every run at both levels with coverage and
  mutants (`make ci-top-function`: bench 16 of 16, mutants 28 of 30 and 19 of
  20; `make ci-lane-function`: bench 15 of 15, mutants 27 of 30 and 17 of 20).
- Lane testbench (tb/pss_lane_tb.sv, `make ci-lane-bench`): `pss_lane` alone at
  `HYP_PER_LANE` = 10, two frames and 72 cells with hypotheses 8 and 9 in the
  extra SAD words, every sum, CLAMP and `sum_valid` cycle exact against the
  reference model. It fails on all 72 cells when the SAD store reads the extra
  word in phase 0 instead of phase 1
  (tests/cases/checks/lane_bench_extract_phase.sh), and it also catches lane
  mutant 92, which sign-off's mutants check, running only the top's testbench,
  still counts as a survivor.
- BIST under a stuck-at-0 bit: the bist run ends with a third BIST in which bit
  37 of word 0x5A of every lane SRAM reads 0, which only the march's reads of
  ones find. A march controller whose element counter counts down passes the
  other two BISTs and fails this one.
- Update path (runs/top_upd.rst): UPD now counts a copy that lands no later
  than the edge that accepts the cell's last pixel, and the ring reset reaches
  the clk side only through its own synchronizer, as a synchronous clear of the
  request synchronizer and the acknowledge. The bench run upd_window failed on
  the earlier RTL and passes, reset_ring has a ring reset in each clk cycle of
  a lone and a held request's handshake, and sign-off's crossing entry for the
  synchronized ring reset is limited to that synchronizer (limited the same way,
  it failed on the earlier netlist at u_ring.ack).
- Lane sign-off at commit 2d574b4 (`--record`), the lane built again from an
  empty build folder on the stage inputs of lane-antenna-1 at 8 threads (2 h 04
  min on this machine): SIGNOFF PASS, 29 passed, with every figure in
  runs/signoff.csv unchanged (setup +0.0444 ns, hold +0.0344 ns). Its DRC ran
  the own deck of space beside wide metal (own/wide_space: 11 rules, no
  marker), and its gate-level runs (24 of 24) include the bist run with the
  stuck-at-0 BIST.
- `bogda_pss:drc:rule/TM2.bR` (runs/top_tm2.rst): the top's floorplan leaves
  5 um between its 20 um VSS and VDD TopMetal2 straps (flow/bogda_pss/floorplan.tcl),
  and sign-off's DRC runs checks/wide_space.drc, an own deck of the rules of
  space beside wide metal, at both levels. On a floorplan trial, the earlier
  2 um gap gave 16 TM2.bR markers, one per strap pair, and sign-off's drc
  failed `own/wide_space/TM2.bR`; top-tm2-3 gives no marker.
- Top sign-off of top-tm2-3 at commit 6f03e06 (`--record`): SIGNOFF PASS, 30
  checks passed, setup +0.091 ns, hold +0.030 ns, worst SRAM input slew
  0.468 ns against 0.595 ns, DRC 4,545 s. Its gate-level runs (24 of 24)
  include the bist run with the stuck-at-0 BIST. With `--release` at commit
  e52a678 (documents changed since 6f03e06): SIGNOFF PASS, 31 passed, the same
  figures; in that mode sign-off's DRC leaves out the kit's extra rules at
  this size (740 s).
- Own checks on the final netlists of top-tm2-3 and lane-antenna-1, each run by
  its `make` target: floorplan and chains of both levels, clock gating,
  four-state, flat timing and insertion delay, idle and partial-load power,
  scan shift, flat BIST, the strict antenna deck and the hand-off views check
  pass, 10 of 10.
- Hand-off views, power and IR reports of both levels (`make handoff`) from
  top-tm2-3 and lane-antenna-1.
- No ECO script or metal patch of an earlier run became unneeded with
  top-tm2-3: the top's ECO, reroute, touch-up, antenna and hold steps are
  generic stages of the flow (flow/bogda_pss), and every one of them ran in
  top-tm2-3.
- Lane utilization: a recovery stage after the lane's touch-up makes hold cells
  and gates with room to spare smaller (runs/lane_recover.rst): 52.3% of the
  unchanged core, against 52.8% before.
- Lane timing views with tables over input slew and load at every corner, one
  corner a session (flow/views.tcl, flow/lib/view_tables.py).
- Antenna ratios under the strict deck: stage 6_antenna at both levels runs
  checks/antenna_strict.sh on the stage's GDS and puts a diode beside each
  flagged gate, or a buffer beside the lane pin for a lane gate on a net across
  the lane's edge, or, for a gate inside a kit SRAM, a diode beside the SRAM
  pin that the layout joins to the gate, found by tracing the gate's net to the
  SRAM's pin label (flow/lib/antenna_pin.py; runs/antenna.rst,
  runs/top_tm2.rst). The lane's stage places one diode; top-tm2-3's placed
  five, one of them on the SRAM's B_ADDR[7], and its GDS has no marker.
- At release 1.0 (RTL before commit 7087ea9): lane sign-off of
  lane-antenna-1, SIGNOFF PASS, 29 passed, and 30 with `--release`; top
  sign-off of top-antenna-1, SIGNOFF PASS, 30 passed, and 31 with `--release`;
  setup +0.101 ns, hold +0.033 ns, insertion delay 4.499 ns flat.
  Own checks (`make own-checks`) on the final netlists of these two runs
  passed 10 of 10.
- Reproduction: a fresh clone with an empty build folder, 8 threads, ran the
  layout stages of both levels (`make lane-views` at commit bcadd56, then `make
  top-final` at commit 6635c0c, which kept the lane's stages up to 6_recover,
  whose inputs are the same at both commits). Every database, netlist, DEF, LEF
  and Liberty view
  of lane-antenna-1 and top-antenna-1 came out bit for bit; the GDS and SPEF
  files differ only in their date records.
- `make signoff SIGNOFF_FLAGS=--release` in that clone at commit 88fe80d, which
  rebuilt no layout stage: SIGNOFF PASS at both levels (lane 30 and top 31
  checks passed), the hand-off (`make handoff` is part of it) and 10 of 10 own
  checks, every figure equal to the runs of record. The comparison is in
  doc/release-1.0.rst (Reproduction).
- Release 1.0: commit 5d4ab1f, tagged release-1.0 (doc/release-1.0.rst).
- CI (`.ci/run`, which calls `make ci`) passed 10 of 10 in a fresh clone of
  commit 3c289c4 (the flow of top-tm2-3; documents only since) with an empty
  HOME, in 14 minutes at 4 threads.

Open:

- No rebuild in a fresh clone has been made of top-tm2-3, and `make signoff`
  as one command from an empty build folder was last run for release 1.0.
  top-tm2-3's stages ran in one build folder: up to the reroute at the stage
  inputs of commit 573943e, the later ones again at those of commit 8f83e10.
- Surviving mutants of the last runs (doc/verification.rst): at the lane 6, 7,
  20, 97 and 105, and at the top 6 and 94, each with its equivalence
  argument, lane 92, which only the lane testbench catches, and top mutant 18
  (lane clock hold of 34 cycles), which the specification's wording of the
  hold does not let a test catch.
- The lane testbench covers 10 hypotheses only. The sizes 6, 7 and 9, the
  lane's BIST and scan ports, resets in mid-traffic and window bases above 2
  are not tested at the lane alone.

Known weaknesses, each with its figure in doc/integration.rst:

- The kit's DRC deck checks the rules of space beside wide metal (M1.e, M1.f,
  Mn.e and Mn.f, which sign-off runs, and TM2.bR) between a layer and that
  layer's own wide part, where coincident edges shield every facing pair: it
  gives no marker even for two 20 um TopMetal2 lines 2 um apart over 200 um.
  checks/wide_space.drc checks them with every edge seen, as an own deck of
  sign-off's DRC (items `own/wide_space/RULE`);
  tests/cases/checks/wide_space_strap_pair.sh is its bad input. The routers
  keep Metal1 to Metal5 apart by the technology LEF's spacing tables, which
  hold M1.e, M1.f, Mn.e and Mn.f, but the LEF gives TopMetal2 a plain 2 um
  space, so nothing in the flow but this deck sees TM2.bR.
- Setup margins: lane +0.044 ns, top +0.091 ns, flat +0.045 ns; hold
  +0.030 to +0.034 ns at the fast corner, the top's +0.030 ns at the flow's
  own hold margin of 0.03 ns. The top's clk port skew is 0.285 ns against
  0.5 ns at the slow corner, and its clock pin slew 142.42 ps against 150 ps
  (top-tm2-3, sign-off).
- The top's touch-up makes a buffer that drives an SRAM input with more than
  0.45 ns of slew at the slow corner a sg13g2_buf_4, and leaves other drivers:
  in top-tm2-3 two flops and a delay cell drive the delay-line SRAM's
  A_BIST_DIN[0], B_BIST_ADDR[7] and B_BIST_EN over 0.45 ns at the touch-up.
  The worst SRAM input slew at sign-off is 0.468 ns, at A_BIST_ADDR[7],
  against 0.595 ns.
- Insertion delay 4.475 ns against 4.6 ns (top-tm2-3, flat).
- The views' tables are sampled by write_timing_model at 4 clock and 6 data
  slews, and paths through the block at the first clock slew only.
- The ECO's incremental global route can detour long nets, and the reroute
  stage mends only those over twice their pin span; the router can stall for
  twenty minutes or more in one single-threaded iteration.
- The top touch-up's clock moves and antenna fallback were written for faults
  seen once (top-closure-1 and -2, top-upd-1). In top-tm2-3 they moved 22
  late clock pins, and the far-branch fallback re-drove three clock buffers
  from nets within 500 um, one of them the branch buffer
  clkbuf_4_4__f_clk_regs, whose other registers were not all late; the
  antenna fallback did not run.
- The touch-up repairs hold before its clock moves are routed; stage 6_hold
  then pads the endpoints that the routed database misses at the fast corner
  (three scan links in top-tm2-3), checking setup only at the fast corner.
- Stage 6_antenna's buffer beside a lane pin ran only in a trial on
  top-closure-2's database, where the strict deck then passed the two nets it
  had repaired. Its trace of a gate inside a kit SRAM to the SRAM's pin reads
  the pin labels of the kit's SRAM layouts (datatype 25 on the metal layers),
  and has run on the one SRAM gate of top-tm2-3.
- The strict deck takes 25 minutes over the top's GDS, and the top's 6_antenna
  stage runs it once more before sign-off.
- The flat BIST does not detect two swapped SRAM data bits, which LVS and
  equivalence cover.

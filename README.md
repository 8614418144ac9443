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
of record, lane-antenna-1. The top was laid out again from synthesis. Its first
run, top-upd-1, failed sign-off on two faults of the touch-up stage, which were
mended at commit 7c629cf, and a hold stage on the routed database was added at
commit 2e4e439. The top's run of record, top-upd-2, gives SIGNOFF PASS
(30 checks passed, and 31 with `--release`), and the 10 own checks pass on it.

The GDS of top-upd-2 breaks the kit's rule TM2.bR (5 um of space beside a
TopMetal2 line wider than 5 um over a parallel run of more than 50 um): its 20 um
VSS and VDD supply straps lie 2 um apart in 16 pairs across the die. Sign-off's
DRC did not show it, since the kit's deck checks that rule, and the other rules
of space beside wide metal, in a way that reports no marker. The top's
floorplan now leaves 5 um between the straps, and sign-off's DRC runs an own
deck of those rules (checks/wide_space.drc) at both levels. The lane passes it.
The top's first layout with the new floorplan, top-tm2-1 (runs/top_tm2.rst),
stopped at stage 6_antenna: the strict antenna deck flagged 10 gates, one of
them inside the delay line's SRAM, for which the stage has no repair. The top's
layout of record is therefore still top-upd-2, with the 16 markers (known issue
`bogda_pss:drc:rule/TM2.bR`, below). A second run, top-tm2-2, with a diode for
such a gate, reached GDS and no wide-space marker, but fails sign-off's
electrical check on a delay line SRAM input slew, and the strict deck still
flags the SRAM's gate (doc/images/bogda_pss_tm2_2_layout.png, drawn by its
report stage, flow/final.tcl).

Release 1.0 is commit 5d4ab1f (doc/release-1.0.rst), on the RTL before the
update-path repair. At that commit both levels gave SIGNOFF PASS in recording
and release runs, with 10 of 10 own checks, also in a fresh clone whose build
folder started empty. No release has been made of the present RTL.

![Routed top bogda_pss, 6,487 x 1,081 um, four lanes along the south edge under the band of top logic (run top-upd-2)](doc/images/bogda_pss_layout_small.png)

## Targets and results

Each figure names its run, and runs/runs.rst lists the runs with a record of
each. Sign-off figures come from `signoff run signoff/NAME.toml --record`
(runs/signoff.csv), the others from the project's own checks (`make
own-checks` and its targets) on the final netlists and parasitics of those
sign-off runs. The lane's run of record is lane-antenna-1 (stage inputs of
commit 973cebb, the same at the present commit). The top's is top-upd-2: its
stages up to the reroute ran on the stage inputs of commit 7087ea9 (run
top-upd-1), the touch-up and later stages on those of commit 2e4e439, the same
at the present commit. Its sign-off, the own checks and the hand-off ran at
commit 2e4e439. The RTL, constraints and flow have not changed since, and the
tests have grown by a third BIST in the bist run and by the lane testbench.
Sign-off's function checks (lock, design, bench, coverage and mutants) pass on
the present tests at both levels, and the lane's whole sign-off passes at the
present commit, but the top's gate-level runs of the changed bist run have not
been made. The rows marked (RTL) come
from the present RTL.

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
| Top setup, slow corner, 140 MHz | slack at least 0 | +0.086 ns | top-upd-2, sign-off | met |
| Top hold, every mode and corner | slack at least 0 | +0.031 ns | top-upd-2, sign-off | met |
| Top clock-pin slew and port skew | 150 ps at typical; clk 0.5 ns, ring_clk 1.5 ns | 143.80 ps; port skew clk 0.299 ns, ring_clk 0.200 ns | top-upd-2, sign-off | met |
| Top electrical limits | Liberty limits | worst SRAM input slew 0.590 ns (limit 0.595) | top-upd-2, sign-off | met |
| Top DRC, LVS, antenna, routing, equivalence, RTL comparison, crossings | clean | clean in sign-off's checks of the time (DRC 3,828 s); TM2.bR broken at the 16 supply strap pairs, which that DRC did not show | top-upd-2, sign-off | miss (bogda_pss:drc:rule/TM2.bR) |
| Space beside wide metal (M1.e, M1.f, Mn.e, Mn.f, TM2.bR), own deck in sign-off's DRC | no marker | lane: none (lane-antenna-1, sign-off at commit 2d574b4); top-upd-2's floorplan script: 16 TM2.bR markers, one per strap pair (floorplan trial); top-tm2-2 (5 um gaps): none, in sign-off's drc at commit 84d366b | lane-antenna-1, top-tm2-2, sign-off | met at the lane and in top-tm2-2 (sign-off drc passed), which fails sign-off's electrical check |
| Top static IR drop | 0.6% | VDD 0.416%, VSS 0.423% | top-upd-2, sign-off | met |
| Top outline | at most 7,160,000 um2 | 6,486.72 x 1,081.08 um, 7,012,663 um2 | top-upd-2, sign-off | met |
| Strip aspect | 6:1 | 6.00:1 | top-upd-2, checks/floorplan.tcl | met |
| Channels between lanes | at most 25 um | 20.16 um | top-upd-2, checks/floorplan.tcl | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed (31 with --release), before the own deck of space beside wide metal joined its DRC, which TM2.bR fails on this layout | top-upd-2, sign-off | miss (bogda_pss:drc:rule/TM2.bR) |
| Flat timing, both levels | slack at least 0 | setup +0.045 ns (func, slow), hold +0.031 ns (fast) | top-upd-2, checks/flat_timing.tcl | met |
| Insertion delay, both levels | at most 4.6 ns | 4.496 ns (u_window/_1892_/CLK) | top-upd-2, checks/flat_timing.tcl | met |
| Static IR drop, both levels at 1.25 times the workload | 2% | VDD 0.807%, VSS 0.817% (top 0.682% and 0.683%, lane 0.124% and 0.133%) | top-upd-2, make handoff (IR reports) | met |
| Clock gating | at least 92% of flops | 93.5% | top-upd-2, checks/gating.py | met |
| Idle power | at most 15% of full load, no SRAM enabled | 5.3%, no SRAM enabled | top-upd-2, checks/power.sh, typical, with parasitics | met |
| Partial load power | at most 65% of full load | 60.9% | top-upd-2, checks/power.sh | met |
| BIST on all nine macros | pass in final-netlist simulation | pass | top-upd-2, checks/bist_flat.sh | met |
| Scan shift, 16 chains | every chain shifts | pass, longest 1,519 flops | top-upd-2, checks/scan_shift.sh | met |
| Four-state, control outputs known after reset | no unknown | none unknown | top-upd-2, checks/fourstate.sh | met |
| Antenna ratios, strict deck over the top GDS | 200 without a diode | no marker | top-upd-2, checks/antenna_strict.sh | met |
| Hand-off views | LEF matches GDS, Liberty matches flat timing | LEF matches GDS at both levels; Liberty within +1.6 ps and -11.1 ps of flat timing over 672 port checks | top-upd-2, checks/views_abstract.py, checks/views_timing.tcl | met |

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
- Top sign-off of top-upd-2 at commit 2e4e439 (`--record`): SIGNOFF PASS,
  30 checks passed, setup +0.086 ns, hold +0.031 ns; with `--release` at
  commit 2f4f87c (documents changed since 2e4e439), SIGNOFF PASS, 31 passed,
  the same figures. top-upd-1
  had failed crossings, clocks, equiv and rtl: the touch-up had moved the first
  stage of the ring_clk synchronizer of the handshake's acknowledge onto a clk
  leaf, and left the port register of pix_valid 0.986 ns after the port
  registers' mean on a long clock wire (runs/top_upd.rst).
- Own checks on the final netlists of top-upd-2 and lane-antenna-1, each run by
  its `make` target: floorplan and chains of both levels, clock gating,
  four-state, flat timing and insertion delay, idle and partial-load power,
  scan shift, flat BIST, the strict antenna deck and the hand-off views check
  pass, 10 of 10.
- Hand-off views, power and IR reports of both levels (`make handoff`) from
  top-upd-2 and lane-antenna-1.
- No ECO script or metal patch of an earlier run became unneeded with
  top-upd-2: the top's ECO, reroute, touch-up, antenna and hold steps are
  generic stages of the flow (flow/bogda_pss), and every one of them ran in
  top-upd-2.
- Lane utilization: a recovery stage after the lane's touch-up makes hold cells
  and gates with room to spare smaller (runs/lane_recover.rst): 52.3% of the
  unchanged core, against 52.8% before.
- Lane timing views with tables over input slew and load at every corner, one
  corner a session (flow/views.tcl, flow/lib/view_tables.py).
- Antenna ratios under the strict deck: stage 6_antenna at both levels runs
  checks/antenna_strict.sh on the stage's GDS and puts a diode beside each
  flagged gate, or a buffer beside the lane pin for a lane gate on a net across
  the lane's edge (runs/antenna.rst). The lane's stage placed one diode, on the
  net of a gate that the recovery had sized down (200.36 against 200), and the
  top was built again from synthesis on the new lane views; its GDS then had no
  marker.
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
  commit 573943e with an empty HOME, in 13 minutes at 4 threads.

Open:

- `bogda_pss:drc:rule/TM2.bR`: the GDS of top-upd-2, the top's layout of
  record, has 16 gaps of 2 um between its 20 um VSS and VDD TopMetal2 straps
  over the whole die width, where the kit asks for 5 um. The top's floorplan
  script now leaves 5 um (flow/bogda_pss/floorplan.tcl; the VDD straps stay,
  the VSS straps move 3 um south), but no top layout with it has reached
  sign-off, and no top figure in this README comes from the new floorplan. The
  own deck found the 16 markers at the floorplan stage of the old script and
  none at that of the new one, both on a trial whose lane views came from the
  lane's floorplan database, not from a routed lane.
- top-tm2-1, the top laid out from synthesis with the new floorplan at commit
  573943e's stage inputs, ran to stage 6_touch and failed in 6_antenna
  (runs/top_tm2.rst). Its strict antenna deck flagged 10 gates (top-upd-2: 2),
  among them u_select/hold12115/A on sum_data[34] at a ratio of 673.93 and a
  gate inside the delay line's SRAM at 224.90; the stage repairs top gates and
  lane gates behind a lane pin, but has no repair for a gate inside the kit's
  SRAM, and stopped. Its layout is not top-upd-2's (31,519 cells after the ECO
  against 31,613 in top-upd-1), so none of top-upd-2's figures carries over.
  Stage 6_antenna now puts a diode just outside a kit SRAM's edge at the input
  pin nearest to such a gate (flow/antenna.tcl).
- top-tm2-2 (runs/top_tm2.rst) ran 6_antenna and the later stages again with
  it at commit 489a86c: five diodes, flow timing setup +0.09 ns and hold
  +0.03 ns. It is not signed off:
  - sign-off at commit 84d366b (`--record`): electrical fails at the slow
    corner in every mode, the delay line SRAM's A_DIN[5] seeing 0.618 ns of
    slew against its 0.5952 ns limit (top-upd-2: 0.5903 ns at A_BIST_DIN[7]);
    SIGNOFF FAIL with 29 passed and electrical failed. Its drc passed (3,736
    s), the own deck of space beside wide metal with no marker for any of its
    11 rules, TM2.bR included; setup +0.093 ns, hold +0.034 ns. Since the run
    is not signed off, runs/signoff.csv keeps top-upd-2's figures;
  - the strict antenna deck (`make check-antenna-top`) still flags the gate
    inside the delay line's SRAM at 224.90: the stage's diode went on the net
    of B_ADDR[2], the nearest pin, while OpenROAD's checker had read B_ADDR[7]
    at 199.17 of 200, so the nearest pin is not that gate's net;
  - own checks floorplan (both levels), gating, four-state, flat timing
    (setup +0.045 ns, hold +0.034 ns, insertion delay 4.463 ns), scan shift
    and flat BIST pass on its netlists, and so does power (idle 5.2%, partial
    load 60.9% of full load); views and the hand-off have not run.
- No rebuild in a fresh clone has been made of top-upd-2, and `make signoff`
  as one command from an empty build folder was last run for release 1.0.
- The top's sign-off and the flat BIST check (checks/bist_flat.sh, whose bist
  run now holds a third march) have not run on the present tests, so the bist
  run with the stuck-at-0 BIST has not been simulated on the top's netlists.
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
- Setup margins: lane +0.044 ns, top +0.086 ns, flat +0.045 ns; hold
  +0.031 to +0.034 ns at the fast corner. The top's clk port skew is
  0.299 ns against 0.5 ns at the slow corner. The top's clock pin slew is
  143.80 ps against 150 ps, and the delay-line SRAM's A_BIST_DIN[7] sees
  0.590 ns of slew against 0.595 ns at the slow corner (top-upd-2, sign-off).
- Insertion delay 4.496 ns against 4.6 ns.
- The views' tables are sampled by write_timing_model at 4 clock and 6 data
  slews, and paths through the block at the first clock slew only.
- The ECO's incremental global route can detour long nets, and the reroute
  stage mends only those over twice their pin span; the router can stall for
  twenty minutes or more in one single-threaded iteration.
- The top touch-up's clock moves and antenna fallback were written for faults
  seen once (top-closure-1 and -2, top-upd-1). In top-upd-2 the clock moves
  re-drove four clock buffers from nets up to 500 um away, two of them branch
  buffers whose other registers were not late; the antenna fallback did not
  run.
- The touch-up repairs hold before its clock moves are routed; stage 6_hold
  then pads the endpoints that the routed database misses at the fast corner
  (two scan links in top-upd-2), checking setup only at the fast corner.
- Stage 6_antenna put diodes beside two top gates on lane output nets in
  top-upd-2; its buffer beside a lane pin ran only in a trial on
  top-closure-2's database, where the strict deck then passed the two nets it
  had repaired.
- The strict deck takes 25 minutes over the top's GDS, and the top's 6_antenna
  stage runs it once more before sign-off.
- The flat BIST does not detect two swapped SRAM data bits, which LVS and
  equivalence cover.

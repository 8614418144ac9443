Supply strap gap of 5 um on TopMetal2: runs top-tm2-1 to top-tm2-3
==================================================================

Cause
-----

The top's floorplan laid its 20 um ``VSS`` and ``VDD`` TopMetal2 straps 2 um apart, in 16 pairs over the whole
die width. The kit's TM2.bR asks for 5 um of space beside a TopMetal2 line wider than 5 um over a parallel run of
more than 50 um. The technology LEF gives TopMetal2 a plain 2 um space, so neither pdngen nor the router saw the
rule, and the kit's DRC deck, which sign-off runs, checks it (as it does M1.e, M1.f, Mn.e and Mn.f) between the
layer and the layer's own wide part. There the coincident edges of the two inputs shield every pair of facing
edges, and the deck gave no marker even for two 20 um lines 2 um apart over 200 um (tried on small layouts with
``run_drc.py --table=topmetal2``).

Changes (commit 573943e)
------------------------

* flow/bogda_pss/floorplan.tcl: the pair's gap is 5 um. The ``VDD`` straps keep their place (south edges at
  56.54 + 60 k um) and the ``VSS`` straps lie 3 um further south (31.54 + 60 k). The bridge zone over the lanes'
  north edge (782.46 um) runs from 776.54 to 806.54 um, 30 um in place of 36.
* checks/wide_space.drc, an own deck that sign-off's DRC runs at both levels (``decks.own``): the five rules with
  every edge seen, with the figures of the kit's rule table. tests/cases/checks/wide_space_strap_pair.sh is its
  bad input: the 2 um strap pair gives one TM2.bR marker, a 0.5 um Metal1 line 0.20 um from a 0.16 um line over
  5 um one M1.e marker, and the 5 um pair and a 2 um pair over 40 um none.
* The sign-off feed points of ``VSS`` lie at y = 526.54 um, 5 um inside the edge nearest the centerline of the
  ``VSS`` strap (511.54 to 531.54 um).

Floorplan trial
---------------

The top was taken to its floorplan in a scratch checkout, on lane views written from the lane's floorplan database
(not a routed lane), with the floorplan's check of constrained endpoints left out, since those views have no arcs
for the scan ports. Streamed with the lane left empty:

================================  =================================  ===================================
Floorplan                         checks/wide_space.drc              sign-off drc with the own deck
================================  =================================  ===================================
old script (2 um gap)             16 TM2.bR markers, one per pair    fail own/wide_space/TM2.bR, 16 markers
                                                                     at x = 3243.36 um
present script (5 um gap)         no marker                          not run
================================  =================================  ===================================

The other items of that sign-off run failed as expected on the trial (the lane's layout was absent and the cells
unplaced), and are not figures of the design.

Lane
----

The lane was built again from an empty build folder on the stage inputs of lane-antenna-1 at 8 threads, in
2 h 04 min of stage time on this machine. ``signoff run signoff/pss_lane.toml --record`` at commit 2d574b4: SIGNOFF
PASS, 29 passed, every figure in runs/signoff.csv unchanged (setup +0.044412 ns, hold +0.034398 ns). Its drc ran
the own deck: ``own/wide_space``, 11 rules, no marker.

Top: top-tm2-1
--------------

``make top-final`` at 8 threads on the stage inputs of commit 573943e (the flow and constraints are the same at
the later commits), on the rebuilt lane's views:

================  ==============  =====================================================================
Stage             Time (s)        Note
================  ==============  =====================================================================
1_synth           15
2_floorplan       5
3_1_global_place  253
3_place           24
4_cts             63
5_1_global_route  113
5_route           1,838           0 violations
6_final           4,569           31,519 cells (top-upd-1: 31,613), so the layout is not top-upd-2's
6_reroute         951             16 diodes beside gates near the antenna limit
6_touch           792             41 hold cells shortened, 456 nets routed again
6_antenna         1,161, failed   see below
================  ==============  =====================================================================

Stage 6_antenna's strict deck (checks/antenna_strict.sh) flagged 10 gates in the GDS of 6_touch, against two in
top-upd-2. Among them are ``u_select/hold12115/A`` on ``sum_data[34]`` (ratio 673.93), gates at (4704.14, 839.75)
(329.72), (4640.78, 838.15) (308.73) and (2683.06, 975.92) (200.97) um, and a gate inside the delay line's SRAM
``u_window/u_delay_line/u_macro`` at (2406.81, 990.10) um (224.90). The stage repairs a gate of the top and a gate
of a lane behind a lane pin, but it has no repair for a gate inside the kit's SRAM, and it stopped there:

::

    Error: antenna.tcl, 160 antenna: flagged gate at 2406.875 988.567 um inside u_window/u_delay_line/u_macro,
    whose database is not given

The top therefore has no layout of the new floorplan past 6_touch, and no sign-off of it has run.

top-tm2-2
~~~~~~~~~

top-tm2-2 keeps the stages of top-tm2-1 up to 6_touch and runs 6_antenna and the later ones again at commit
489a86c, whose 6_antenna puts a diode just outside a kit SRAM's edge at the input pin nearest to a flagged gate
inside it. The lane's 6_antenna ran again, since its script changed, and gave the same database, so that no
later lane stage ran.

* 6_antenna (1,572 s) placed five diodes: on ``sum_data[34]``, ``[265]`` and ``[301]`` beside
  ``u_select/hold12115``, ``hold13217`` and ``hold12952``, on the ``ring_clk`` leaf net of ``u_ring/_0728_/CLK``
  (200.97), and on the net of the SRAM's ``B_ADDR[2]``, the pin nearest to the gate inside it.
* 6_hold padded ``u_window/u_delay_line/_12_/SCD`` (0.024 to 0.098 ns at the fast corner). The flow's timing
  (6_timing) read setup +0.09 ns and hold +0.03 ns.
* ``make check-antenna-top`` on its GDS failed: the gate inside the SRAM at (2406.81, 990.10) um kept its ratio of
  224.90, on Metal3 and up, and the other four were gone. ``B_ADDR[2]`` (x = 2,406.98 um) is the nearest pin,
  but the gate is not on its net; OpenROAD's checker had read ``B_ADDR[7]`` (x = 2,405.45 um) at 199.17 of 200.
  The nearest pin is therefore not a safe guide to the net of a gate inside the SRAM.

Own checks on the sign-off netlists of top-tm2-2 and lane-antenna-1, each by its ``make`` target:

=======================  ======  ==========================================================================
Check                    Result  Figure
=======================  ======  ==========================================================================
check-floorplan-top      PASS    12 checks
check-floorplan-lane     PASS
check-gating             PASS    93.5% of flops gated
check-fourstate          PASS    control outputs known after reset
check-flat-timing        PASS    func slow setup +0.045 ns, hold +0.034 ns fast; insertion delay 4.463 ns
check-scan-shift         PASS    16 chains, longest 1,519 flops
check-bist-flat          PASS    all nine SRAMs pass
check-antenna-top        FAIL    one gate inside the delay line's SRAM at 224.90 (10 markers, Metal3 to
                                 TopMetal2, two polygons)
check-power              PASS    idle 5.2%, partial load 60.9% of full load
=======================  ======  ==========================================================================

check-views had not run when these figures were taken, and the hand-off was not made.

Sign-off of top-tm2-2 (``signoff run signoff/bogda_pss.toml --record`` at commit 84d366b) fails electrical: at the
slow corner in every mode, the delay line SRAM's ``A_DIN[5]`` sees 0.618 ns of slew against its 0.5952 ns limit.
SIGNOFF FAIL, 29 passed, electrical failed. drc passed in 3,736 s, its own deck of space beside wide metal
(checks/wide_space.drc) with no marker for any of its 11 rules, TM2.bR included. Its figures: setup +0.092748 ns,
hold +0.033908 ns, 17,756 synthesized cells, 740,940 um2 of cells, 161.57 mW. The run was not kept in
runs/signoff.csv, which holds the runs of record.

top-tm2-3
~~~~~~~~~

top-tm2-3 keeps the stages of top-tm2-1 up to 6_reroute and runs 6_touch and the later ones again on the stage
inputs of commit 8f83e10, which mends the two faults of top-tm2-2:

* Stage 6_antenna finds the pin of a flagged gate inside a kit SRAM by tracing the layout
  (flow/lib/antenna_pin.py): it extracts the connectivity from gate poly to TopMetal1 inside the SRAM's outline
  and 2 um around it, takes the net of the flagged gate, and reads the SRAM's pin labels on that net. On the GDS of
  top-tm2-2's 6_touch the gate at (2406.88, 988.57) um is on ``B_ADDR[7]``, whose pin lies at x = 2,405.45 um; the
  SRAM's own Metal1 and Metal2 run from that pin 1.4 um east to the gate. The stage stops when the trace finds no
  single connected input of the SRAM.
* The top's touch-up makes a buffer that drives an SRAM input with more than 0.45 ns of slew at the slow corner a
  ``sg13g2_buf_4``. On top-tm2-2's final database this took ``A_DIN[5]`` from 0.618 ns, behind a ``sg13g2_buf_1``
  at the end of 223 um of wire, to 0.203 ns.

The lane's 6_antenna ran again (562 s), since its inputs include the stage's scripts, and gave the same database,
so that no later lane stage ran.

================  ==============  =====================================================================
Stage             Time (s)        Note
================  ==============  =====================================================================
6_touch           702             41 hold cells shortened, 70 lane input drivers and 8 SRAM input drivers
                                  sized up, 471 nets routed again; the SRAM inputs left, each behind a
                                  flop or a delay cell: ``A_BIST_DIN[0]``, ``B_BIST_ADDR[7]``,
                                  ``B_BIST_EN``
6_antenna         1,365           five diodes (below)
6_hold            302             three scan links padded, each from 0.029 ns to 0.103 to 0.112 ns
6_report          15
6_timing          76              setup +0.09 ns, hold +0.03 ns (the flow's own timing)
6_gds             6
================  ==============  =====================================================================

6_antenna's strict deck flagged five gates in the GDS of 6_touch and placed a diode for each:
``u_select/hold12115/A`` on ``sum_data[34]`` (673.93), the gate inside the delay line's SRAM on the net of
``B_ADDR[7]`` (225.62; diode at 2405.45, 932.55 um), ``u_ring/_0728_/CLK`` on a ``ring_clk`` leaf net (200.86),
``u_select/hold13217/A`` on ``sum_data[265]`` (308.73) and ``u_select/hold12952/A`` on ``sum_data[301]`` (329.72).

Sign-off of top-tm2-3 (``signoff run signoff/bogda_pss.toml --record`` at commit 6f03e06, whose stage inputs are
those of 8f83e10): SIGNOFF PASS, 30 passed, figures in runs/signoff.csv. ::

    PASS  electrical   28 of 28 items passed, 141 s
    PASS  clocks       24 of 24 items passed, 300 s
    PASS  ir           2 of 2 items passed, 405 s
    PASS  lvs          11 of 11 items passed, 613 s
    PASS  drc          4 of 4 items passed, 4545 s
    figures: ... setup_slack_ns=0.091033 hold_slack_ns=0.030345 ...
    SIGNOFF PASS bogda_pss: 30 passed; not applicable: frozen, rebuilt, faults, record

* electrical: worst SRAM input slew 0.4682 ns at ``u_window/u_delay_line/u_macro/A_BIST_ADDR[7]`` (limit 0.5952)
  at the slow corner;
* clocks: clock pin slew 142.42 ps at the typical corner (limit 150); ``clk`` port skew 0.285 ns at the slow
  corner (limit 0.5), ``ring_clk`` 0.202 ns (limit 1.5);
* ir: ``VDD`` 0.417%, ``VSS`` 0.429% (limit 0.6%), ``VSS`` fed at y = 526.54 um;
* drc: the kit's deck and the own deck of space beside wide metal (``own/wide_space``, 11 rules) with no marker,
  TM2.bR included;
* setup +0.091033 ns, hold +0.030345 ns, 31,588 placed cells, 741,055 um2 of cells, 161.57 mW.

Own checks on the sign-off netlists of top-tm2-3 and lane-antenna-1, each by its ``make`` target:

=======================  ======  ==========================================================================
Check                    Result  Figure
=======================  ======  ==========================================================================
check-floorplan-lane     PASS    15 checks
check-floorplan-top      PASS    12 checks
check-gating             PASS    93.5% of flops gated
check-fourstate          PASS    control outputs known after reset
check-flat-timing        PASS    func slow setup +0.045 ns, hold +0.030 ns fast; insertion delay 4.475 ns
check-power              PASS    idle 5.2%, partial load 60.9% of full load
check-scan-shift         PASS    16 chains, longest 1,519 flops
check-bist-flat          PASS    all nine SRAMs pass, the stuck-at-0 BIST included
check-antenna-top        PASS    no marker on the top's GDS
check-views              PASS    Liberty within +1.6 and -11.2 ps of flat timing over 672 port checks
=======================  ======  ==========================================================================

The hand-off (``make handoff``) was made from top-tm2-3 and lane-antenna-1 at commit 6f03e06.

``signoff run signoff/bogda_pss.toml --release`` at commit e52a678 (documents changed since 6f03e06), in its own
output folder: SIGNOFF PASS, 31 passed, with the same figures (setup +0.091033 ns, hold +0.030345 ns). In that
mode sign-off's drc notes that the kit's extra rules were not run for a block of over 10,000 cells, and took 740 s.

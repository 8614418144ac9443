UPD window and ring reset on the clk side: run top-upd-1
========================================================

Two faults of the configuration update path lay in the top's RTL, and the top was laid out again from synthesis
on the lane's views. The lane's RTL, flow and stage inputs did not change.

Causes
------

UPD. ``pss_ingress`` decides the frame state, UPD included, for the pixel in the flight register, two edges after
the port register accepted it. It merged the copy strobe of that later cycle, so a copy that landed one or two
edges after the acceptance of a cell's last pixel was counted. With the last pixel of cell (0, 0) accepted on the
first ``clk`` edge after the request edge, and the copy on the third, the word carried UPD = 1 where the rule
gives 0. The strobe now passes the same two registers (``copy_port``, ``copy_flight``) before it enters the UPD
state, so UPD counts a copy that lands no later than the edge that accepts the last pixel.

Ring reset. The ``clk`` side of the update handshake (the request synchronizer and ``ack``) was cleared
asynchronously by the synchronized ring reset, which asserts straight from ``ring_rst_n``. The copy enable
``rst_n && req_sync && !ack`` was combinational from those flops, so a ring reset inside the window of a copy's
edge could let each of the 1,571 active bits, the two strobes and the UPD state resolve on its own. After a copy,
with ``req_sync`` and ``ack`` both 1, a clear that reached ``ack`` first pulsed the enable. The ring reset now
reaches the ``clk`` domain only through its own two-flop synchronizer (``u_ring.u_ring_clear_sync``), whose output
clears the request synchronizer's second stage (``pss_clear_sync``) and ``ack`` on one edge.

Sign-off's crossing entry for the synchronized ring reset had scheme ``reset`` and no ``to``, with a reason that
covered only its release. Limited to the request synchronizer, the entry failed on the unmended netlist (a
scratch checkout of commit 273af02, the top taken to its floorplan on the lane's views):

::

    FAIL  crossings    7 of 9 items passed, 20 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_clock_control.u_ring_reset.stable
            (ring_clk) to u_ring.ack (clk).

With the entry as it stood, the same netlist passed that item. The entry is now a synchroniser entry limited to
``u_ring.u_ring_clear_sync.meta``, and on the mended netlist crossings.tsv lists the ring reset there
(``synchroniser/u_clock_control.u_ring_reset.stable``). The third item that failed on both floorplan databases,
``u_ring.elec_*_net*``, names a chain bit that the ECO buffers, and passes on the routed database.

Tests
-----

===============================================  ===========================  ================================
Test                                             Unmended RTL (273af02)       Mended RTL
===============================================  ===========================  ================================
bench upd_window (UPD exact outside the 2nd to   FAIL: word 2 UPD 1,          PASS
6th edge after the request edge)                 expected 0 (last pixel on
                                                 the 1st edge)
bench reset_ring (105 ring resets in each clk    PASS                         PASS
cycle of a lone and a held request's handshake)
sign-off crossings, ring reset entry limited to  FAIL (``u_ring.ack``)         PASS
what its reason covers
bench reset_sweep, last 7 entries (top mutant    n/a                          PASS; FAIL with the mutant
91, ring clear stuck inactive)                                                applied by hand
===============================================  ===========================  ================================

A two-state simulation gives one outcome for each meeting of a ring reset and a copy, so reset_ring cannot show a
split copy; the crossing check is the test of item 2.

Run
---

top-upd-1 is the top built from synthesis at 8 threads on the stage inputs of commit 7087ea9 (the lane's views
of lane-antenna-1, whose stage inputs did not change; the lane was built again from them and sign-off gave the
same figures, setup +0.0444 ns and hold +0.0344 ns, SIGNOFF PASS with 29 passed).

================================  =========  =========  ==========================================================
Stage                             WNS (ns)   Hold (ns)  Note
================================  =========  =========  ==========================================================
placement                         0.00       -0.31      before the tree, hold not yet repaired
clock tree                        -0.11      -0.15
global route                      -2.15      -0.17      no overflow
detailed route (ECO start)        -1.21      -0.22      0 violations; u_ring/_0605_ (sg13g2_sdfrbpq_1) driving
                                                        1.128 pF into u_lane1/coef_d0[37]
ECO round 1                       -4.75      -0.50      fanout14063 (sg13g2_buf_1) on 1.085 pF, 6.75 ns of slew
ECO round 2                       -0.01      +0.01
ECO rounds 3 and 4                0.00       +0.03      6_final: 31,613 cells, 740,531 um2 without fill
reroute                           0.00       +0.03      15 diodes beside gates at 0.95 of the antenna limit
touch-up                          n/a        n/a        50 hold cells shortened, 17 late clock pins moved to
                                                        earlier leaves, 70 lane input drivers made sg13g2_buf_8
================================  =========  =========  ==========================================================

Slack is the flow's own, at the slow corner (setup) and the fast corner (hold), on extracted wires from the
detailed route on; the touch-up prints no slack of its own, and its timing comes with the report stage.

Stage 6_antenna's strict deck flagged two top gates on nets from lane outputs, ``u_select/hold13031/A`` on
``sum_data[219]`` (219.93) and ``u_select/hold12952/A`` on ``sum_data[301]`` (329.72), from Metal2 up. The stage
placed a diode beside each (``strict_antenna_1`` and ``_2``) and routed them with no violation; the own strict
deck then found no marker in the GDS. The flow's timing of the routed database (stage 6_timing, one session for
each mode and corner) read setup +0.10 ns and hold +0.03 ns.

ECO round 1 made setup worse, as in top-eco-2: one of its repair buffers (``fanout14063``, a ``sg13g2_buf_1``)
was left on 1.085 pF with 6.75 ns of slew, and rounds 2 to 4, which repair on extracted wires, took it back to
0.00 ns.

Sign-off of top-upd-1
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bogda_pss.toml --record`` on top-upd-1 gave SIGNOFF FAIL, 26 checks passed, with
crossings, clocks, equiv and rtl failed (its figures were not kept in runs/signoff.csv):

* The touch-up moved the late ``ack`` flop ``u_ring/_0083_`` (``clk``) to an earlier leaf and took along the flop
  on its output, ``u_ring/u_ack_sync/_0_``, which is the first stage of the ``ring_clk`` synchronizer of ``ack``.
  The layout clocked ``u_ring.u_ack_sync.meta`` by ``clk``: equiv and rtl failed its clock, and crossings found
  two crossings with no entry (``u_clock_control.u_ring_reset.stable`` to ``u_ring.u_ack_sync.meta``, and
  ``u_ring.u_ack_sync.meta`` to ``u_ring.ack_sync``) and nothing left for the handshake's entry at
  ``u_ring.ack``. The step that moves a flop's follower was written for synchronizers whose two stages share a
  clock, and it did not look at the follower's clock.
* Port skew of ``clk`` was 0.986 ns at the slow corner (limit 0.5): the port register of ``pix_valid``,
  ``u_ingress/_699_``, hung with two other flops on ``wire10505_twin1``, 1.9 mm of wire from its branch buffer
  ``clkbuf_4_4__f_clk_regs``. The ECO's clock split had put the twin at its loads, and no leaf of the register
  tree lay near them. The twin of ``wire10507``, 1.5 mm from its branch, clocked the lane 0 reset synchronizer at
  5.07 ns in the flow's timing, against the 4.6 ns insertion delay over both levels.
* rtl also listed 10 registers of the select tree (``sel_index[3]``, ``sel_index[4]``,
  ``u_select.level3[k][35]`` and ``[36]``) whose next states differ, beside 36 registers of the RTL without a
  partner (index bits absent from the synthesized netlist). The same check on the synthesized netlist alone, loaded
  into an unplaced database, passed 6 of 6 items with no point left unproved, and so did the synthesized netlist
  of commit 5d4ab1f. On top-upd-2, with the same select tree and the clock of ``u_ack_sync.meta`` mended, rtl
  passed 6 of 6 items. Why those registers were left unmatched in top-upd-1 was not traced; the failure is listed
  as seen, not as explained.

top-upd-2
~~~~~~~~~

top-upd-2 keeps the stages of top-upd-1 up to 6_reroute and runs the later ones again on the stage inputs of commit
2e4e439, at 8 threads:

* The touch-up (commit 7c629cf) moves a follower only where it hangs below the same clock root, and a clock
  root names its port, so that leaves of ``clk`` and ``ring_clk`` never count as one. Where no earlier leaf lies
  near a late register or its buffer, the buffer, or the one above it where every register below is late,
  takes its input from a net of the same root within 500 um whose arrival brings its registers 0.1 to 1.1 ns
  ahead of the limit. A port register more than 0.4 ns after the port registers' mean is late against the mean
  plus 0.3 ns. The stage moved 24 clock pins, four of them through that fallback (``wire10507_twin1`` and
  ``wire10505_twin1`` onto ``net10507`` at 3.359 ns, ``clkbuf_4_4__f_clk_regs`` onto ``delaynet_135_clk`` and
  ``clkbuf_4_6__f_clk_regs`` onto ``delaynet_142_clk``), and ``u_ring/u_ack_sync/_0_`` stayed on ``ring_clk``.
  It shortened 50 hold cells, resized 8 cells for setup, added 12 hold buffers and routed 482 nets again.
* 6_antenna flagged and mended the same two gates as in top-upd-1.
* The routed database then read +0.002 ns of hold at ``u_window/u_delay_line/_12_/SCD`` at the fast corner,
  where the touch-up's repair, timed before its clock moves were routed, had ended at +0.031 ns. A new stage,
  6_hold (commit 2e4e439), times hold on the routed database at the fast corner alone and pads each endpoint
  under the 0.03 ns margin with the shortest delay cell that reaches it: two scan links, +0.002 to +0.075 ns and
  +0.029 to +0.107 ns (``u_ingress/_590_/SCD``), 4 nets routed again with no violation. 6_hold: 31,698 cells,
  741,846 um2 without fill.
* The flow's timing of 6_hold read setup +0.09 ns and hold +0.03 ns in every mode.

Sign-off of top-upd-2
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bogda_pss.toml -j 8 --record`` at commit 2e4e439 (documents changed in the tree), on
6_hold.odb and the GDS of top-upd-2, gave SIGNOFF PASS with 30 checks passed (frozen, rebuilt, faults and record
not applicable); its figures are those of runs/signoff.csv. Excerpt of its log:

::

    PASS  crossings    9 of 9 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  slack        51 of 51 items passed, 173 s
    PASS  clocks       24 of 24 items passed, 326 s
    PASS  rtl          6 of 6 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 3828 s
    SIGNOFF PASS bogda_pss: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ==================  ==================  ===================================
Figure (sign-off)                      top-antenna-1       top-upd-2           Limit
=====================================  ==================  ==================  ===================================
setup, slow corner                     +0.1008 ns          +0.0862 ns          0
hold, every mode and corner            +0.0327 ns          +0.0313 ns          0
``clk`` port skew, slow corner         0.425 ns            0.299 ns            0.5 ns
clock pin slew, typical corner         125.83 ps           143.80 ps           150 ps
worst SRAM input slew, slow corner     0.567 ns            0.5903 ns           0.5952 ns
static IR drop, VDD and VSS            0.409%, 0.389%      0.416%, 0.423%      0.6%
cells, cell area                       30,516, 723,196     31,698, 741,846     n/a
                                       um2                 um2
=====================================  ==================  ==================  ===================================

The own checks passed 10 of 10 on the final netlists of top-upd-2 and lane-antenna-1, each run by its ``make``
target: flat timing setup +0.045 ns (func, slow) and hold +0.031 ns (fast), insertion delay 4.496 ns at
``u_window/_1892_/CLK``; clock gating 93.5%; idle power 5.3% and partial load 60.9% of full load; scan shift through
16 chains of up to 1,519 flops; flat BIST passing on all nine SRAMs; four-state; no marker under the strict antenna
deck; the hand-off views within +1.6 and -11.1 ps of flat timing. The hand-off's IR reports read 0.807% (VDD) and
0.817% (VSS) over both levels at 1.25 times the workload (270.030 mW). CI (``.ci/run``) passed 9 of 9 in a fresh
clone of commit 2e4e439 with an empty HOME. ``signoff run signoff/bogda_pss.toml --release`` at commit 2f4f87c, which
changed documents only, gave SIGNOFF PASS with 31 checks passed and the same figures.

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
bench upd_window (UPD exact outside the 2nd to   FAIL: word 2 UPD 1, expected  PASS
6th edge after the request edge)                 0 (last pixel on the 1st
                                                 edge)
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
placed a diode beside each (``strict_antenna_1`` and ``_2``) and was routing them when this record was written,
so the reports, the GDS and the top's sign-off had not run.

ECO round 1 made setup worse, as in top-eco-2: one of its repair buffers (``fanout14063``, a ``sg13g2_buf_1``)
was left on 1.085 pF with 6.75 ns of slew, and rounds 2 to 4, which repair on extracted wires, took it back to
0.00 ns. top-antenna-1 reached +0.10 ns after its touch-up, so this run's margin at sign-off is not known.

Top reroute and touch-up (runs top-reroute-1 to top-reroute-4)
==============================================================

Flat timing on top-touch-1 missed the insertion delay by 0.96 ns (5.563 ns at
``u_select/_12144_/CLK``) and setup by 0.066 ns, and the four-state check read
``scan_out`` unknown after reset. These runs add a stage after the ECO
(``flow/bogda_pss/reroute.tcl``, make stage 6_reroute) and extend the touch-up
(``flow/bogda_pss/touch.tcl``). The ECO stage and its database are unchanged.

Detoured nets
-------------

Routed wire against the half-perimeter of the pins, measured with odb on the
databases of top-touch-1:

==================================================  ============  ============  ==========
Net                                                 5_route (um)  6_touch (um)  Pins (um)
==================================================  ============  ============  ==========
``clknet_0_u_ingress\/_247_``                       n/a           4,924         869
``clknet_3_1_0_clonenet_1_u_select\/_05682_``       n/a           4,738         1,022
``net13237``                                        n/a           4,133         1,261
``net9690``                                         n/a           4,027         1,790
==================================================  ============  ============  ==========

No net of 5_route was over twice its pins' span, so the ECO's incremental global
route made the detours. The same nets, routed again in a new session on the
saved database, took direct guides (1,221 um of guides for the ingress net,
1,596 um for the select net, against 5,450 and 5,530 um before). A net whose
pins are unchanged is not routed again by the incremental router, so the stage
disconnects one load of each such net before ``global_route
-start_incremental`` and connects it again after. It takes every net whose
guides are over twice its pin span and at least 500 um longer (22 nets). On the
final database the worst net is 1.71 times its pin span
(``clknet_leaf_50_u_ring\/_0035_``, 565 um).

Scan outputs
------------

The chain-end flops have no reset, so the four-state check read ``scan_out``
unknown until the chains were loaded. The stage puts each ``scan_out`` behind a
sg13g2_and2_1 with ``test_mode`` (through two sg13g2_buf_2, eight gates each)
and a sg13g2_buf_4 at the port. In ``func`` the outputs are then constant.
Sign-off's equivalence compares them only with ``test_mode`` at 0, and
``checks/floorplan.tcl`` and ``checks/scan_chains.tcl`` now follow an AND gate
whose other input comes from ``test_mode`` through buffers. The bad case
``tests/cases/checks/floorplan_bad_scan_gate.tcl`` ties the first gate to
``scan_en`` instead, and the floorplan check then reports chain 0 broken::

    floorplan: MISS  scan chains: 15 complete chains, 16 expected: scan_in[0]: 0 chain sinks on net net108

The first version left the ports without a buffer (sign-off's port_buffers
failed on all 16) and gave the enable buffers' nets their instances' names, so
that yosys refused the netlist (run top-reroute-1).

Antenna margin
--------------

``repair_antennas -ratio_margin 5`` added no diode, although check_antennas puts
``u_ingress/net13306`` at a cumulative Metal3 ratio of 199.99 against 200, where
the strict deck read 200.58. The stage now reads check_antennas' verbose report
and puts a sg13g2_antennanp beside every gate pin above 95% of a cumulative
ratio (15 diodes), in a session of its own, then routes through the flow's
antenna rounds. The strict deck found no marker on the GDS of top-reroute-2.

Touch-up
--------

With the detours gone, the u_select registers behind the rerouted clock net
are clocked up to 1.4 ns earlier, and the hold cells that the ECO had put ahead
of them cost setup. Flow timing in the touch-up session (func, slow):

==========================================  ==========  ==========
Step                                        WNS (ns)    TNS (ns)
==========================================  ==========  ==========
After the reroute, before repair            -0.995      -27.7
Sizing and pin swaps only (top-reroute-1)   -0.049      -0.3
40 hold cells shortened first, then sizing  +0.087      0.0
==========================================  ==========  ==========

Flat timing on top-reroute-2 then read func setup -0.061 ns on
``u_row_header/_2160_`` into ``u_lane0/u_control/_374_``, where the top read
+0.49 ns. The lane's views are written with ideal input edges and give scalar
constraints, and ``hdr_base[0]`` reached the lane with 1.69 ns of slew from a
sg13g2_buf_2 on 0.48 pF, so the lane's input delay cell took 1.47 ns. At the
slow corner 500 lane input pins had over 0.3 ns of slew. The touch-up makes
every sg13g2_buf_1, _2 or _4 that drives a lane input with over 0.5 ns of slew
a sg13g2_buf_8 (74 cells).

The insertion delay of top-reroute-2 was 4.748 ns at
``u_clock_control/g_lane[0].u_lane_reset/_08_/CLK``, behind a buffer 1.5 mm
from its driver, and 26 top register clock pins were over 4.6 ns. The touch-up
moves each register clocked after 4.5 ns to a clock net of the same gate or
port whose driver switches before 4.4 ns and at most 1.1 ns before the
register, within 250 um, with a pin within 150 um and no load over 0.16 ns of
slew. A flop that takes the moved one's output straight goes with it, so that a
synchronizer keeps both stages on one net (without that, hold repair put a
buffer between them). A clock gate whose registers find no net moves up its own
tree (``u_window/u_delay_line/_10_``, by 0.28 ns). Without the slew and reach
guards (top-reroute-3), a register moved 180 um from its new leaf's nearest load
gave the leaf's far end 188.73 ps at the typical corner, and sign-off's clocks
check failed.

Runs
----

=================  =======  ===================================================================
Run                Commit   Result
=================  =======  ===================================================================
top-reroute-1      5127d81  flow setup +0.06 ns, hold +0.02 ns; sign-off stopped at the netlist
top-reroute-2      b86498c  every sign-off check up to DRC passed (stopped in DRC);
                            flat setup -0.061 ns, insertion delay 4.748 ns
top-reroute-3      e047a3a  flow setup +0.07 ns, hold +0.02 ns; sign-off clocks failed (188.73 ps)
top-reroute-4      4a7ed96  SIGNOFF PASS, 30 passed; every own check of the top passes
=================  =======  ===================================================================

The touch-up of top-reroute-2 already shortened hold cells; that step was
committed with the next change (e047a3a). top-reroute-3 and -4 ran the touch-up
in a scratch folder at 8 threads from the same database and script as make,
and their databases were taken into the build with their stage keys.

Sign-off and own checks of top-reroute-4
----------------------------------------

``signoff run signoff/bogda_pss.toml --record`` on top-reroute-4 (commit 4a7ed96)::

    SIGNOFF PASS bogda_pss: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ======================  ======================
Check                           top-touch-1             top-reroute-4
==============================  ======================  ======================
Setup, worst mode               +0.005 ns               +0.058 ns
Hold, worst corner              +0.033 ns               +0.028 ns
Clock-pin slew, typical         137.77 ps               143.86 ps
Port skew, clk                  0.370 ns                0.369 ns
IR drop VDD / VSS               0.41% / 0.47%           0.41% / 0.47%
DRC                             pass (3,214 s)          pass (3,913 s)
Flat setup, func slow           -0.066 ns               +0.020 ns
Flat hold, fast                 +0.024 ns               +0.027 ns
Insertion delay, flat           5.563 ns                4.471 ns
Four-state                      scan_out unknown        pass
Strict antenna deck             200.58 on one net       no marker
==============================  ======================  ======================

The flat figures are from ``make own-checks`` on the final netlists and
parasitics of this run and of lane-touch-5. The other own checks of the top
pass as before: floorplan and chains, clock gating 93.6%, idle power 4.6% and
partial load 60.6% of full load, the scan shift through all 16 chains and the
flat BIST on all nine SRAMs. The lane's utilization (52.8%) is unchanged. The
final database holds 30,874 cells and 728,356 um2 of standard cells. The
latest clock pin in flat timing is now ``u_window/_1990_/CLK``, which the
touch-up left alone at 4.470 ns at the top.

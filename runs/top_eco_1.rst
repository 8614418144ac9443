Top detailed route and first ECO: runs top-route-3 and top-eco-1
==================================================================

Both ran in one ``make top-final`` at 8 threads with the flow of commit d11f8d9,
on the lane views of run lane-eco-6.

top-route-3: the stage did not hang
-----------------------------------

The record of the previous session had this run stopped in antenna round 3. The
stage in fact went on and finished (``5_route: 5132.61 s elapsed, 7458340 KB
peak``). One optimization iteration of antenna round 2 stayed at 90% for 49
minutes on a single thread before it ended clean::

    Completing 90% with 22 violations.
    elapsed time = 00:00:44, memory = 4033.26 (MB).
    Completing 100% with 0 violations.
    elapsed time = 00:49:20, memory = 3491.29 (MB).
    [INFO DRT-0267] cpu time = 00:49:50, elapsed time = 00:49:20

Antenna nets after each route: 140, 20, 11, 1, 0 (five rounds), then 0 router
violations and 90,742 fill cells. The time-boxed route of run top-route-4 was
saved over this database afterwards; the stage is run again from the same inputs
(run top-route-5).

top-eco-1
---------

One round of ``repair_routed`` on the extracted route, read with func.sdc and
``test_mode`` and ``scan_en`` left free. With both free, test_mode's reset bypass
put ``ring_rst_n`` (25 ns input delay against ``ring_clk``) under the 7.142 ns
bound to ``clk`` registers, a path that exists in no mode::

    0* |  0 |   0 | ... |  -21.484 |  -29.6 | -3807.1 | 1850 | u_ring/_0078_/RESET_B
    final | 0 | 658 | ... |  -21.142 | -25.7 |  -278.7 |  750 | u_ring/_0078_/RESET_B

Setup repair spent itself on that path. The round added 86 + 51 hold buffers,
48 fanout buffers and 11 buffers at drivers of limit misses, and rerouted 1,590
nets: 29, then 4, then 0 antenna nets, with one optimization iteration of 27
minutes on a single thread; the stage took 3,024 s.

Sign-off's timing groups were run on its database (``signoff run --only
slack,clocks,electrical,constrained,exceptions,sdc``, own output folder):

====================================  =========================================================
Item                                  Figure
====================================  =========================================================
setup/func/slow                       -0.980 ns, u_lane0/sum_data[114] to u_select/_11817_/D, 67 endpoints
output_setup/func/slow                -0.156 ns, res_data[35], 9 endpoints
hold/func/fast                        -0.066 ns, u_row_header/_2212_/Q to _2180_/SCD, 18 endpoints
recovery/capture and shift            -16.1 ns, ring_rst_n to u_ring/_0078_/RESET_B
removal/capture and shift             -0.367 ns, rst_n to g_lane[1].u_lane_reset/_08_/RESET_B
clocks slew/typ                       217 ps on 6 pins, u_select/_11557_/CLK (limit 150)
clocks port_skew/func/slow            0.575 ns, u_row_header/_2179_/CLK (limit 0.5)
electrical slew/slow                  18 pins, place10118/A 2.717 ns (limit 2.507)
electrical capacitance/slow           8 pins, fanout13150/X 422 fF (limit 300)
constrained, exceptions, sdc          pass
====================================  =========================================================

Causes read from the paths and the database:

- The func setup path runs through ``fanout13173`` (``sg13g2_buf_2``, 348 fF,
  0.80 ns) and ``fanout13172`` (``sg13g2_buf_1``, 0.71 ns), which the round's
  ``repair_design`` inserted on placement estimates. Before the round the
  extracted route read -1.08 ns in func (TNS -25.4 ns, hold -0.26 ns), so the
  round gained 0.1 ns.
- ``fanout13150`` (``sg13g2_buf_1``) at x = 2,225 um drives ``place10118`` at
  x = 3,813 um: a fanout buffer of the same repair on a 1.6 mm wire.
- The 217 ps clock pins are driven by the useful-skew delay cells
  (``sg13g2_dlygate4sd1_1``), whose output is too weak for the clock slew limit.
- The hold misses lie between two gated branches of ``u_row_header`` whose
  arrivals differ by 0.5 ns at the fast corner; the round's last hold repair ran
  on placement estimates after the clock nets had been split and moved.
- The capture and shift recovery and removal misses come from the constraints:
  the test modes timed the resets as data with 20 ns of input delay through
  test_mode's reset bypass.

Changes that followed (flow/bogda_pss/eco.tcl, the capture and shift SDCs): the
top is repaired in func with the SDC's case analysis; no useful skew at the top;
up to two rounds, so that the second repairs hold and limits on extracted wires;
the tester holds ``rst_n`` and ``ring_rst_n`` high in capture and shift (set in
the specification's timing section), so that the test modes time no reset
transition. With the new SDCs on the same database, recovery and removal passed
and ``constrained``, ``exceptions`` and ``sdc`` still passed.

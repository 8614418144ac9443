Top detailed route: runs top-route-1 to top-route-4
===================================================

The top was taken from synthesis to detailed route on the lane's views
(``make top-final``, 8 threads, 6 for the first), with the flow of commit 3b71578:
clock nets on Metal3 to Metal5, global-route reserve 0.4 / 0.15 / 0.1 / 0.1,
``scan_en`` and ``test_mode`` buffered after the clock tree, diode-only antenna
repair at global route.

top-route-1 (on the lane views of run lane-eco-5)
-------------------------------------------------

Clock tree: lane clock pins at 1.844 ns, 1,303 buffers on the test controls, 1,099
hold buffers. Global route in 112 s (was over 30 minutes with jumper insertion):
233 then 26 antenna violations at global route, 470 and 53 diodes; WNS on global
routes -1.13 ns, hold -0.29 ns.

Detailed route with the shared ``route_in_detail`` (three antenna rounds)::

    [INFO DRT-0199]   Number of violations = 27615. ... 91 ... 0.
    antenna nets after each route: 144, 18, 2, 1
    Error: detail_route.tcl, 9 1 antenna violations left after routing

Each antenna round reroutes the whole top from its first pass, about 8 minutes.
The top got its own flow/bogda_pss/detail_route.tcl with six rounds.

On global routes, ``place10162`` (``sg13g2_buf_4``, 0.192 pF) showed 4.83 ns on a
net of about 1 mm on Metal3, whose wire resistance is about 1.5 kOhm; the figure
is not explained by the wire and was not seen again after extraction, since no
top was extracted.

top-route-2 (stopped)
---------------------

Same flow with six antenna rounds. In antenna round 2 the router stayed at
``Completing 20% with 79 violations`` of its third guide-tile iteration for over
40 minutes at 340% CPU and 7 GB, and was stopped. The lane was rebuilt meanwhile
(run lane-eco-6), so the top was started again from synthesis.

top-route-3
-----------

On the lane views of run lane-eco-6: lane clock pins at 1.844 ns, lane registers
at 4.107 ns, top registers at 4.149 ns after 5 delay cells; 1,297 buffers on the
test controls, 717 hold buffers, 4,743 antenna cells beside the lanes. Global
route: 4,822,776 um, no overflow, 214 then 38 antenna violations (553 and 79
diodes), WNS -0.63 ns and hold -0.39 ns on global routes.

Detailed route: 28,567 ... 0 violations in the first route, then antenna rounds of
140, 20, 11 and 1 nets. The router stayed at ``Completing 90% with 22
violations`` of one iteration for a long time, and the run was taken for hung; it
went on and finished, as runs/top_eco_1.rst records.

top-route-4 (time-boxed)
------------------------

A time-boxed script (since removed), run by hand on the global route of
top-route-3 with 10 threads and not part of ``make``: the first route, one
antenna round, a second route, fill, and the database saved whatever is left, so
that the top could be taken to GDS and sign-off in this session. Its figures
follow in runs/runs.rst. It was saved over the database of top-route-3, whose
stage key it then carried, so the stage was run again (run top-route-5).

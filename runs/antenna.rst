Antenna repair from the strict deck: runs lane-antenna-1 and top-antenna-1
=========================================================================

The project's strict antenna check (checks/antenna_strict.sh: the kit's antenna deck with a diode credited only
where it joins the gate's net at or below the metal being judged) found 30 markers on three nets of the flat GDS
of run top-closure-2, against a cumulative ratio of 200. Sign-off's antenna check and the kit's own deck passed
them, since both credit a diode or driver that only a higher metal joins.

Causes
------

The markers' gate polygons were read back to cells in the lane's database (lane frame = top frame minus the
lane instance's origin; u_lane1 sits at 1,631.52 / 7.56 um, u_lane0 at 9.60 / 7.56 um):

=============================================  ==============  =====================================================
Gate                                           Worst ratio     Piece of the net without a diode or driver
=============================================  ==============  =====================================================
``place8185/A`` (``sg13g2_buf_1``), inside     200.36 at       Metal3 and Metal4 of the lane's net ``window1[60]``,
every lane, reported once in cell pss_lane     Metal4          whose driver joins it through Metal5. The lane's
                                                               recovery (stage 6_recover) had made the cell a
                                                               ``sg13g2_buf_1`` from a ``sg13g2_buf_2`` (gate area
                                                               0.1807 from 0.2132 um2 in the LEF) and routed its
                                                               net again; with the larger gate the same wires
                                                               would give about 170.
``hold9216/A`` (``sg13g2_dlygate4sd1_1``) in   231.74 at       the top's route of ``lane_win_pix[909]`` to the lane
u_lane1, behind lane input ``win_pix[269]``    Metal2          pin (Metal2): 105 um of Metal2 up to a via to Metal3,
                                                               through which both the driver and the diode beside
                                                               the pin join. The rows keep 7.56 um from a lane, so
                                                               the diode of the clock stage stands that far from
                                                               the pin, and the router joined it through Metal3.
``hold9026/A`` (``sg13g2_buf_1``) in u_lane1,  202.36 at       the top's route of ``cfg_dc[131]`` to the lane pin:
behind lane input ``coef_dc[3]``               Metal3          Metal2 and Metal3 ahead of a Metal4 jog to the diode
=============================================  ==============  =====================================================

OpenROAD's checker (check_antennas) found none of them: it sees no gate behind a hardened lane's pin, and for
``win_pix[269]`` inside the lane alone it read a Metal2 ratio of 17.06. The lane's own GDS under the strict deck
flags only ``place8185/A`` (4 min 43 s).

The earlier note that the three nets lay in the columns of lane inputs ``win_pix[262]``, ``coef_dc[4]`` and
``win_pix[98]`` matched them by position only and was wrong: the third marker's coordinates are in the lane
cell's own frame, and the gates are those above.

Stage
-----

Stage ``6_antenna`` (flow/antenna.sh, flow/antenna.tcl) follows the last repair stage at both levels. It writes
the stage's DEF, streams it as the GDS stage does, runs checks/antenna_strict.sh on it, and for each flagged gate:

- a gate of the level's own cells gets a ``sg13g2_antennanp`` beside it on the gate's net;
- a gate inside a hardened lane on a net across the lane's edge gets a ``sg13g2_buf_2`` beside the lane pin at
  the top, which then drives the pin alone, so that the top's part of the pin's net is a few microns long;
- a gate inside the lane on a lane-internal net is left to the lane's stage, and named in the log.

The new cells are legalised and their nets routed again as in the touch-up (route_edits). A stage whose deck
finds nothing saves its input unchanged.

Runs
----

lane-antenna-1 (commit 973cebb, 8 threads, on lane-recover-2's ``6_recover.odb``): the deck flagged
``place8185/A`` (200.36); one diode on ``window1[60]``, one net routed again, 0 router violations, 0 antenna
violations in check_antennas. The strict deck then passes on the lane's new GDS. The lane's timing views moved
by about 0.2 ps (every constraint of the slow view 0.18 ps lower) and its LEF is unchanged; since the top's
stages read the views, the top was built again from synthesis. Lane sign-off (``--record``): SIGNOFF PASS, 29
passed, setup +0.044 ns, hold +0.034 ns, cells 449,623 um2; with ``--release``: SIGNOFF PASS, 30 passed.

A trial of the top's stage on top-closure-2's ``6_touch.odb`` with the old lane (scratch folder, 4 threads):
the deck flagged the two lane gates behind ``win_pix[269]`` and ``coef_dc[3]`` of u_lane1 and left
``place8185/A`` to the lane; buffers ``strict_antenna_buffer_1`` and ``_2`` went beside the two pins, the
router ended with 0 violations, and the deck over the result then flagged only the lane's ``place8185/A`` (8
markers), which lane-antenna-1 repairs.

top-antenna-1 (stage inputs of commit 6635c0c, 8 threads): the top built again from synthesis on the views of
lane-antenna-1, with the flow of top-closure-2 (the touch-up's comments brought up to date, no code change). The
ECO's four rounds ended at +0.03 ns setup and +0.03 ns hold in the flow's own timing (top-closure-2: -0.39 ns);
the reroute stage gave 10 diodes to pins near the antenna limit; the touch-up moved 5 late clock pins of
``u_delay_collar`` and ``u_ingress`` to earlier leaves (4.81 to 4.92 ns before), made 71 lane-input drivers
``sg13g2_buf_8`` and shortened 19 hold cells. The deck over the touch-up's GDS found no marker, so the stage
saved the database as it was; ``checks/antenna_strict.sh`` then passed on the final GDS. Flow timing after the
stage: func setup +0.10 ns at the slow corner, hold +0.03 ns at the fast corner. Cells 30,516, 723,196 um2.

Sign-off of top-antenna-1: ``--release`` SIGNOFF PASS, 31 passed (the release run's DRC runs the kit's 590
main rules, 503 s; the ``--record`` run adds the extra rules), setup +0.1008 ns, hold +0.0327 ns, clock-pin slew
125.83 ps at typical, port skew clk 0.425 ns and ring_clk 0.255 ns at the slow corner, IR VDD 0.409% and VSS
0.389%.

Own checks on lane-antenna-1 and top-antenna-1 (``make own-checks``): 10 of 10 pass, the strict antenna deck with
no marker on the top's GDS; flat timing setup +0.045 ns, hold +0.033 ns, insertion delay 4.499 ns.

Clean checkout: a fresh clone with an empty build folder rebuilt both runs' databases bit for bit, and ``make
signoff SIGNOFF_FLAGS=--release`` there gave SIGNOFF PASS at both levels and 10 of 10 own checks with the same
figures (doc/release-1.0.rst, Reproduction).

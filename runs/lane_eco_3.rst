Lane ECO in place: runs lane-eco-3 to lane-eco-6
================================================

The lane's ECO stage (flow/pss_lane/eco.tcl, flow/lib/eco.tcl) was run in place on
the routed lane (``make lane-views``, 8 threads, from build/pss_lane/5_route.odb).
Slack is OpenROAD's own on the extracted layout at the slow (setup) and fast
(hold) corners, func mode with ``scan_en`` and ``test_mode`` free.

Before the rounds: setup -0.25 ns, hold -0.02 ns.

lane-eco-3 (stopped by its result)
----------------------------------

Added: useful skew at capture registers (a ``sg13g2_buf_1`` or
``sg13g2_dlygate4sd1_1`` on the clock pin where the register's output paths and
its hold check have room), and a ``sg13g2_buf_8`` beside the driver of each net
whose extracted wires break a slew or capacitance limit (49 nets: SRAM 1 data and
address inputs whose nets detour round the macro, up to 2.5 ns of slew, its
A_DOUT outputs, ``scan_en``, ``test_mode``).

Round 1 -0.65 ns, round 2 -0.87 ns: ``repair_design`` built the fanout of the
``hdr_valid`` enable after setup repair with a ``sg13g2_buf_1`` driving 9 clock gate
enables (0.170 pF, 1.07 ns slew, 0.92 ns). Its views were built and then replaced.

lane-eco-4 (stopped in round 3)
-------------------------------

Added: setup sizing after the electrical repair. Round 1 -0.00 ns, round 2 -0.00
ns, hold -0.016 ns on input ports (``coef_dc[79]``, ``bist_clear``) that hold repair
on placement estimates did not see.

lane-eco-5
----------

Added: hold repair on the extracted parasitics ahead of the electrical repair,
and a third round.

=======  ==========  =========  =================
Round    Setup (ns)  Hold (ns)  Nets routed again
=======  ==========  =========  =================
1        -0.03       +0.01      2,179
2        -0.02       -0.00      454
3        +0.01       +0.02      203
=======  ==========  =========  =================

15 registers were clocked later (``u_result/_1754_`` and ``_1753_`` by a delay cell,
0.296 and 0.274 ns needed), 54 nets buffered at their drivers. Cells 27,495,
standard-cell area 454,926 um2.

A sign-off run on it (stopped after 766 s, its results read) passed setup
(+0.009 ns), DRC, LVS, antenna, mutants, coverage, and showed four faults of the
ECO: the skew buffers and their nets shared one name, so yosys refused the netlist
(gatesim, equiv, rtl, structure, crossings, power) and extraction left those 14
nets without parasitics; one clock pin at 151.8 ps against 150 at typical
(``u_control/_394_/CLK``); ``scan_in[0]``, ``scan_out[1]`` and ``scan_out[2]`` met
logic with no buffer (the chains are stitched after the ports are buffered); and
SRAM 1's ``A_DOUT[54]`` at 64.54 fF against 64.

lane-eco-6
----------

The skew nets are named ``skew_*_clock``, scan ports get a ``sg13g2_buf_4`` each,
and the clock slew target at the slow corner is 190 ps (200 before). Its figures
are in runs/runs.rst and in the lane's sign-off record.

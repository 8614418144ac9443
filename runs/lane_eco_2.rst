Lane ECO against the sign-off misses
====================================

The lane's ECO stage (flow/pss_lane/eco.tcl, flow/lib/eco.tcl) was extended after
the lane's second sign-off run and tried on a copy of the routed lane
(build/lane_eco), not in build/pss_lane, because the top was being routed on the
lane's views at the time. The next ``make`` runs it in place.

Cause and fix
-------------

The flow had kept ``scan_en``, ``test_mode`` and one gated clock branch out of
repair. Each ECO round now splits clock nets of more than 8 sinks by location
behind copies of their driver, moves leaf clock buffers to the centre of their
registers, and buffers ``scan_en`` and ``test_mode`` at their ports before
``repair_design`` builds their trees on placement estimates (602 buffers on 7
nets). The earlier stop of setup repair, ``RSZ-0074 Failed to build tree from
global routes``, came from ``UnbufferMove``, so setup repair now skips buffer
removal.

=========================================  ========================  =================
Figure                                     Routed lane (sign-off 2)  Copy after ECO
=========================================  ========================  =================
slew misses at SE and SCE pins             3,155 (41.23 ns worst)    0
fanout misses                              8                         0
clock pins over 150 ps at typical          7 (272.6 ps)              2 (172.3 ps)
capacitance misses slow / typ / fast       13 / 8 / 6                12 / 8 / 4
func setup, slow                           -0.087 ns                 -0.09 ns
hold, slow / fast                          +0.12 / +0.02 ns          +0.11 / +0.01 ns
router violations, antenna faults          0, 0                      0, 0
=========================================  ========================  =================

Figures on the copy are from OpenROAD's own extraction and reports, not from a
sign-off run. The setup miss stays: the path from ``u_control/_352_`` to
``u_result/_1754_`` has its launch clock 0.41 ns later than its capture clock
(2.17 against 1.75 ns) and a long wire, so it needs useful skew on the capture
branch or a buffer on that wire. SRAM 1's read-data pins A_DOUT[46..52] stay at
70 to 80 fF against 64 fF at the typical and fast corners, where repair, which
runs on slow estimates, doesn't see them.

Lane placement, first run
=========================

``make lane-place`` at commit 4a78938 took the lane from synthesis to detailed
placement in under 3 minutes on 8 threads (synthesis 17 s, floorplan 4 s, global
placement 48 s, detailed placement and repair 110 s).

The outline came from the synthesized area: 1.18 times the cell area plus the two
SRAMs, at 52% of the core, with the lane 650 um tall. Utilization at placement is
49.5%.

Repair found 327 endpoints failing by up to 0.72 ns after global placement and
left 6, at -0.039 ns::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.718 |       -3.2 |      -63.9 |    327 | u_result/_1805_/D
    final |       1 |      37 |       48 |      0 |    26 |    +0.1% |   -0.039 |       -0.1 |       -0.1 |      6 | g_hyp\[7\].u_hypothesis/_4174_/D

The worst remaining path is the row-start mux with the 32-bit offset add into the
next pixel's index (a hypothesis datapath). The reset input's recovery path to the
result unit has 0.022 ns, with the lane input budget of 4.4 ns. Hold is not
repaired before the clock tree (worst -0.72 ns, ideal clocks).

Placed timing is within the 5% target (-0.36 ns). Not yet run: clock tree,
routing, extraction and sign-off timing.

Top global route, second look: detours through the lane channels
================================================================

Global routing was repeated on the clock tree database of run top-cts-1
(build/bogda_pss/4_cts.odb, commit 513cf23) in separate sessions, 4 threads each,
to find where the slow clock nets of that run came from. Timing is at the slow
corner on the global routes (``estimate_parasitics -global_routing``).

Cause
-----

With the reserve of run top-cts-1 (Metal2 0.65, Metal3 0.25, Metal4 0.15,
Metal5 0.1, clocks on Metal1 to Metal5) the router needed 22 extra rounds to
clear the band's overflow and did so by detours. The guides of
``clknet_1_0_1_clk_regs``, a register-tree net between two buffers 335 um apart
in the band, go down the channel between lanes 0 and 1 on Metal2, along the
die's south edge on Metal1 from x = 1,627 to 3,240 um and back up the next
channel::

    clkbuf_1_0_2_clk_regs/X (sg13g2_buf_16)   0.085 pF   slew 0.301   5.578 ns

The congestion map of that run (doc/images/bogda_pss_congestion.png) shows the
band's lower half red along its whole length, where the lanes' pins come up.

Runs
----

=====================  =====================================  ===========  ========  =========  ============
Run                    Reserve M2 / M3 / M4 / M5, clock layers  Wire (um)    WNS (ns)  TNS (ns)   Hold (ns)
=====================  =====================================  ===========  ========  =========  ============
top-groute-1 (stock)   0.65 / 0.25 / 0.15 / 0.1, Metal1-5       4,925,772    -5.91     -7,696.9   -6.30
top-groute-2a          0.4 / 0.15 / 0.1 / 0.1, Metal1-5         4,764,117    -1.00     -23.9      -0.24
top-groute-2b          0.4 / 0.15 / 0.1 / 0.1, Metal3-5         4,765,982    -0.93     -17.6      -0.24
=====================  =====================================  ===========  ========  =========  ============

All three had no overflow. In 2b the same register-tree buffer takes 0.176 ns.
flow/bogda_pss/global_route.tcl takes the settings of 2b.

What is left on the global routes of 2b:

- ``u_refine`` (-0.93 ns): the launch register's gated branch arrives 0.73 ns after
  the capture register's (3.98 against 3.25 ns), and a hold buffer of 0.76 ns
  (``sg13g2_dlygate4sd3_1``) sits on the path, placed by hold repair after the
  clock tree.
- ``u_select`` (-0.51 ns): lane 0's ``sum_data[49]`` leaves the lane at 2.96 ns
  after its clock pin, with 0.147 pF and 0.93 ns of slew on the top's net.
- ``u_egress`` clock gate enables (-0.34 ns).

These go to the ECO on the extracted layout (useful skew at capture registers,
sizing, and buffers beside drivers whose extracted wires break a limit).

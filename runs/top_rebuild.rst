Top rebuild on the signed-off lane: grid, synthesis and ECO changes
====================================================================

The top's run of record (top-eco-3) missed five sign-off checks. Each cause was
found on that run's database or on the route of top-route-5 and mended in the
flow, and the top was then rebuilt from synthesis on the lane of run
lane-touch-5 (run top-route-6). Figures below come from probes on copies, named
in each section, since the rebuild had not reached sign-off.

Power grid (IR)
---------------

The lanes' TopMetal1 pins end at the lanes' north edge (y = 782.46 um), and the
band's TopMetal1 straps start at 785.74 um. The one TopMetal2 strap across the
gap overlapped the band straps by 0.8 um, and pdngen reported 84 times that it
inserted no TopMetal1 to TopMetal2 via there. The current map showed 37.5 of
the band's 40 mA crossing y = 800 um in the single VDD strap at x = 3,240 um,
which then ran east-west along 10 um straps for up to 3.2 mm.

The floorplan stage now draws 20 um TopMetal2 straps at 60 um (density about
67%, limit 70%), keeps the VDD strap slot over the lanes' north edge clear,
and bridges each lane pin to the nearest band strap of its net with a Z-shaped
TopMetal2 piece and TopVia2 cuts (166 bridges). Measured with sign-off's own
``ir/VDD.tcl`` and ``ir/VSS.tcl`` on the top-eco-3 database with its grid
rebuilt, at the sign-off run's 161 mW:

==========================  ============  ============
Grid                        VDD           VSS
==========================  ============  ============
top-eco-3                   4.74%         2.46%
20 um straps only           0.41%         1.76%
20 um straps and bridges    0.40%         0.42%
==========================  ============  ============

Rebuilding the old grid the same way gave 4.74% and 2.46% exactly. Metal1 to
Metal5 shapes and via stacks are unchanged. The KLayout DRC of the new
TopMetal2 has not been run; it comes with the rebuilt top's sign-off.

Synthesis (rtl)
---------------

``read_slang`` turns the select tree's arrays ``level1[16]`` and ``level3[4]``
of 56-bit nodes into memories. ``memory_share`` merged the 16 write ports of
``level1`` (one enable), and ``opt_mem_widen`` made it 8 words of 112 bits, so
each flop was named after the pair (netlist ``level1[0][58]`` holds RTL
``level1[1][2]``). The rtl check matches registers by name and compared wrong
partners. The top's synthesis now runs ``memory_map`` ahead of ``synth``. On
the new synthesized netlist alone (loaded into an unplaced database), the rtl
check proved 7,260 of 7,260 registers, 66 outputs and 3,240 macro inputs. The
netlist grows by 40 cells and 836.5 um2; the lane's netlist is byte-identical.

ECO
---

Trials of the new ECO script ran by hand in scratch folders on the route of
top-route-5, at 4 and 6 threads.

* Hold cells on failing setup paths are swapped for the shortest delay cell or
  buffer that keeps 0.05 ns of hold slack (65 swaps in the first round of trial 2).
* From the second round, nets with extracted slew or capacitance misses get a
  ``sg13g2_buf_8`` at their driver, and SRAM outputs above 58 fF a
  ``sg13g2_buf_4`` at the pin.
* Slow clock leaves of registers get a twin on the same input net. A twin in a
  delay chain moved a whole branch (``u_window`` hold -0.491 ns in the first
  trial), and a second round's twin took the first one's name, so twins are
  now made on register leaves only, with unique names.

=======================  ==============  ===========  =================
ECO trial 2, round       Setup (ns)      Hold (ns)    Source
=======================  ==============  ===========  =================
before                   -1.08           -0.26        flow, extracted
1                        -1.20           -0.05        flow, extracted
2                        +0.02           +0.01        flow, extracted
3                        +0.02           +0.03        flow, extracted
=======================  ==============  ===========  =================

A sign-off probe (``--only slack,clocks,electrical``) on the database of trial 2
passed slack (setup +0.021 ns, hold +0.034 ns) and electrical, and clock-pin
slew, and failed port skew: ``u_row_header/_2179_/CLK`` at 0.538 ns after the
port registers' mean (limit 0.5). Its gate ``u_row_header/_2159_`` sits behind
15 delay buffers that the clock tree stage added to balance the gated branch.
A third trial (6 threads) added a first-round step that clocks such a gate from
up the chain, and made its edits (``u_row_header/_2159_`` one buffer earlier for
0.110 ns, ``u_egress/_1415_`` two buffers earlier for 0.150 ns). Its first
round's detailed route then stayed in the third guides-tiles iteration at 55
violations for over 20 minutes, where trial 2's took under ten, and it was
stopped with the session. The step is not in the flow, since it was never
measured and may be what the router stalled on. The port-register set of the
flow's own count (606, with the reset synchronizers) is wider than sign-off's
(553), so its mean reads about 0.08 ns later.

Clock stage
-----------

The delay line's early clock is now moved off gated nets in the clock tree
stage itself. In top-route-6 the tap took ``clknet_leaf_2_clk`` at 3.454 ns for
registers at 4.325 ns, an ungated net, so the ECO's own correction had nothing
to do.

Rebuild (top-route-6)
---------------------

Synthesis to global route ran as before (global placement 282 s, clock tree
81 s, global route 74 s at 8 threads); the clock stage put the lane clock pins
at 1.844 ns, the lane registers at 3.994 ns and the top registers at 4.035 ns.
Detailed routing went as in top-route-5 through the first antenna round (150
nets, 227 diodes, then 29 nets and 41 diodes), and its second antenna round
then stayed in its third guides-tiles iteration on one thread, at 96
violations, for over two and a half hours (49 minutes in top-route-5), and
was stopped with the session. A second route
without the diodes' ratio margin gave the same diodes and the same violations
and was stopped. A third, the stage's own script at 12 threads, went through the
same counts (3,921, 154 and 96 violations in the second round's first three
iterations) and stalled at the same point, so the stall does not depend on the
thread count; the second round's 41 diodes or the tile they route through must
change. The rebuilt top therefore has no ECO, GDS or sign-off run, and
the run of record stays top-eco-3.

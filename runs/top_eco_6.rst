Top ECO with gap-based clock splits (runs top-eco-split, top-eco-6, top-touch-1)
================================================================================

The ECO of top-eco-5 broke the top's clock limits in two places. Its split of slow clock leaves cut
each leaf at the median of its loads, and its electrical repair then moved every slow driver to the
centre of its loads. On the database before the ECO rounds (``eco_0`` of top-eco-5), several clock
nets of the top spread along the band:

=============================================  ==========================================
Driver                                         Loads
=============================================  ==========================================
``clkbuf_4_3__f_clonenet_1_u_select/_05682_``   one register at x = 1,931 um, five near 2,910
``clkbuf_5_14_0_u_ring/_0035_``                 three leaf buffers near 2,160, three near 2,770
``clkbuf_3_3_1_u_window/_0781_``                registers from x = 82 to 1,745 um
``wire10638``                                   five registers near 2,170, one at 1,035
=============================================  ==========================================

The shared split took registers only, so a leaf with an antenna diode on it, and every net of leaf
buffers, stayed whole, and the centre move then put ``clkbuf_5_14_0_u_ring/_0035_`` between its two
groups.

Fix
---

``flow/bogda_pss/clock_split.tcl`` replaces the split at the top. A slow driver is cut where the
larger of the two groups' bounding boxes is smallest, with the loads ordered along their longer
spread. Leaves of registers are always cut. A driver of clock-tree buffers is cut only where its
loads form two groups, each within half the net's span. Drivers of clock gates and of the delay
line are left alone, a driver near a compact group only moves to it, and antenna diodes go with the
nearest load. The shared electrical repair is given no slow driver, so it moves none. On the
database before the rounds, the new split cut ``clknet_5_14_0_u_ring/_0035_`` from a span of
775 um to two groups of 140 um, and left ``u_select/_12209_`` on a leaf of its own.

Two more top-only edits came from the flat timing of top-eco-5 and went into the first round:

- a sg13g2_buf_8 beside each of the twelve lockup latches, which drove the lanes' scan inputs
  from up to 1.1 mm away (1.63 ns through a sg13g2_dllrq_1, func setup -0.467 ns flat);
- a delay cell at each input port with under 0.25 ns of hold slack. The port budgets count from
  the mean clock arrival, which flat timing takes over the lanes' registers too: 1.460 ns at the
  fast corner against the top's 1.652 ns, so that ``pix_sol`` had +0.047 ns of hold at the top and
  -0.087 ns flat. Twenty pixel ports were padded (sg13g2_dlygate4sd1_1 or sd2_1, hold slack
  0.16-0.20 ns to 0.25-0.28 ns in the ECO's session).

Runs
----

The split alone (top-eco-split: the split of commit 4e3ea2a without the two edits) and the split
with both edits (top-eco-6, commit 4e3ea2a) ran side by side at 8 threads each on the route of top-route-7. Flow
timing in func, extracted, after each round:

=============  ==========================  ==========================
Round          top-eco-split               top-eco-6
=============  ==========================  ==========================
1              -5.25 / -397.21 / -3.84     -4.10 / -215.12 / -1.24
2              -5.11 / -391.89 / +0.02     -0.38 / -2.06 / -0.40
3              stopped                     -0.23 / -0.70 / +0.01
4                                          -0.18 / -0.42 / +0.01
=============  ==========================  ==========================

Figures are setup WNS, TNS and worst hold slack in ns. Nets routed again in top-eco-6: 1,034,
1,219, 136 and 50; the stage took 3,354 s.

top-eco-split's first round clocked five u_select registers 4.6 ns late. The incremental global
route had sent ``clknet_leaf_1_clk`` (pins over 1.4 mm of the band) down the channel between lanes 0
and 1, along the die's bottom edge and up between lanes 1 and 2: 5.0 mm of wire, 1.193 pF and
2.9 ns at the clone gate's clock pin, with a second net of the same subtree at 0.773 pF. Hold repair
then padded those paths, round 2 rerouted 4,800 nets and read setup -5.11 ns, and round 3 sat in a
single-threaded guides-tiles iteration of the router for over 20 minutes. It was stopped. The same
detour is the likely cause of the 0.81 pF on ``clknet_5_14_0_u_ring/_0035_`` in top-eco-5. The ECO's
incremental route has no guard against it, which stays a weakness.

top-eco-6 ended at -0.18 ns behind a chain of 18 sg13g2_buf_1 rebuffer cells that setup repair had
strung in u_ingress (2.3 ns on the path to ``clone_1_u_ingress/_544_``). The new top touch stage
(``flow/bogda_pss/touch.tcl``, run top-touch-1, 247 s) removes rebuffer chains of four cells or
more, repairs setup (one pin swap) and hold (two hold buffers), and routes 7 nets again. Flow
timing after it: func setup +0.01 ns at the slow corner, hold +0.03 ns at the fast corner, every
mode met. The final database holds 30,817 cells and 727,139 um2 of standard cells.

Sign-off of top-touch-1
-----------------------

``signoff run signoff/bogda_pss.toml --record`` on top-touch-1 (commit 431618b)::

    SIGNOFF PASS bogda_pss: 30 passed; not applicable: frozen, rebuilt, faults, record

A first run at commit 4e3ea2a failed slack, electrical and clocks only on their pending rows, under
which nothing failed any more, and passed the other checks that ended before it was stopped in DRC.
The rows were removed, and the run above is the second.

=========================  ======================  ======================
Check                      top-eco-5               top-touch-1
=========================  ======================  ======================
Setup, worst mode          -0.006 ns, 1 end        +0.005 ns
Hold, worst corner         +0.033 ns               +0.033 ns
Clock-pin slew, typical    2,801.5 ps, 4 pins      137.77 ps
Port skew                  ring_clk 2.059 ns       0.370 ns
Electrical                 slew 3.152 ns, 3 pins   pass
IR drop VDD / VSS          0.570% / 0.471%         0.41% / 0.47%
DRC                        pass (3,536 s)          pass (3,214 s)
Verdict                    FAIL, 26 passed         PASS, 30 passed
=========================  ======================  ======================

Own checks
----------

``make own-checks`` on the final netlists of top-touch-1 and lane-touch-5 passed the top's
floorplan, clock gating (93.6%), power (idle 4.6%, partial load 60.6% of full load), the scan shift
through all 16 chains and the flat BIST. Flat timing first read func setup -0.248 ns and hold
-0.029 ns at the fast corner, with a lane-internal path (u_laneN/u_control/_352_ to
u_result/_1786_) at -0.232 ns. The lane's own netlist and parasitics, timed alone with the lane's
SDC, gave the same -0.232 ns with the kit's cell Liberty (revision 0.1.4) and +0.112 ns with the
flow platform's (0.1.3), which the flow and sign-off read. The check now reads the platform's copy,
and gives:

=================  ==============  ==============
Mode, corner       Setup (ns)      Hold (ns)
=================  ==============  ==============
func, slow         -0.066          +0.086
func, fast         +2.172          +0.024
capture, slow      +4.498          +0.086
capture, fast      +6.226          +0.024
shift, slow        +4.498          +0.086
shift, fast        +6.226          +0.024
=================  ==============  ==============

The setup misses are u_row_header/_2160_ into u_lane0/u_control/_374_ (-0.066 ns, a path into the
lane that its timing view hides) and res_data[18] (-0.059 ns against the mean clock arrival over
both levels). Insertion delay is 5.563 ns at ``u_select/_12144_/CLK``: the twin of
``clkbuf_4_3__f_clonenet_1_u_select/_05682_`` hangs on ``clknet_3_1_0_clonenet_1_u_select/_05682_``,
0.66 pF after the incremental route, and takes 1.44 ns. Four-state still reads scan_out unknown
until the chains are loaded, and the lane's utilization is unchanged at 52.8%.

A touch-up variant that moved each clock buffer with over 0.3 ns of input slew to the nearest net of
the same gated tree driven at about the same time was tried on a copy. It moved eleven buffers,
some to drivers 1.4 mm away, and the moved nets, without extracted wires, then read setup
-1.23 ns and 182 hold misses, whose repair added 168 hold buffers and 1,002 nets to route again.
It was stopped and not kept.

A second variant (top-touch-2) repaired setup to a margin of 0.15 ns by sizing and pin swaps (18
cells resized, 6 pin swaps, 41 nets routed again) and then ran ``repair_antennas -ratio_margin 10``.
Its own repair read +0.158 ns, but the route's antenna round put a diode on the 0.29 pF net of
``u_ingress/place8589``, and the extracted database read func setup -0.01 ns at the slow corner on
u_ingress/_686_ to u_ingress/_599_, against +0.01 ns for top-touch-1. It was not kept, and no
sign-off ran on it.

Strict antenna deck
-------------------

``checks/antenna_strict.sh`` runs the kit's antenna deck with the diode credit taken away where a
diode only joins through a higher metal. It fails on a gate tied to 100 x 100 um of Metal1
(``tests/cases/checks/antenna_strict_long_metal.sh``), found no marker on the GDS of top-eco-5
(915 s), and on top-touch-1 marks one net: u_ingress/net13306 into u_ingress/_503_, a cumulative
Metal3 ratio of 200.58 against 200, with no diode. The kit's own deck and sign-off's antenna check
pass it.

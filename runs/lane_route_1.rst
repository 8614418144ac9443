Lane to GDS, first run
======================

``make lane-final`` took the lane from the 6:1 floorplan (1,601.76 x 774.90 um)
through the clock tree, routing and two ECO rounds to GDS on 8 threads: clock tree
31 s, global route with antenna repair 17 min, detailed route 26 min, ECO rounds
26 min.

Routing
-------

The first global-route trial overflowed over the SRAMs and at both ends of the
channel between them, where every channel wire leaves. Lowering the reserve on
Metal3 from 0.5 to 0.3 and on Metal5 from 0.15 to 0.1 cleared it. The detailed
router ended with no violation and no antenna fault.

Clock tree
----------

Leaves hold at most 8 sinks. The SRAM clock pins are moved to an earlier point of
the tree::

    sram_clock_buffer: tapped delaynet_53_clk at 1.142 ns, 76 um away, for registers at 2.053 ns

After extraction they sit about 0.72 ns ahead of their wrapper registers (pins at
1.343 ns, register mean 2.061 ns). The latest register is at 2.36 ns with the late
derate, against the lane's 2.3 ns budget.

Sign-off
--------

``signoff run signoff/pss_lane.toml`` on this database passed lock, design, bench,
coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, constrained and
exceptions. Figures: 26,745 placed cells, utilization 52.2%, power 28.5 mW, static
drop 0.07%, DRC 0, router violations 0, clock latency 1.96 ns, port skew 0.28 ns.

It missed:

* slack: ``setup/func/slow_1p08V_125C: -0.0869 ns (at least 0), u_control/_352_/Q to
  u_result/_1754_/D; 3 of 6697 endpoints miss``. The ECO's buffering stopped with
  ``RSZ-0074 Failed to build tree from global routes``, so only sizing ran.
* electrical: scan_en and test_mode reach 3,156 pins without a buffer tree (slew up
  to 41 ns at the clock gates' SCE pins), a gated clock net drives 32 sinks, and 11
  pins exceed 300 fF (BIST collar outputs and SRAM read data).
* clocks: ``slew/func/typ_1p20V_25C: 272.57 ps (at most 150), u_store/_169_/CLK; 7 of
  3155 pins over``, the same gated net.
* equiv and rtl: 2,531 registers differed, because the inferred clock gates take
  ``test_mode`` from the floorplan and the comparison left ``test_mode`` free. The
  configuration now holds it at 0 with ``scan_en``.
* sdc: the lane's reset input budget of 2.5 ns (the synchronizer stands right above
  the pin) needed a port entry of its own in the lane's configuration.

The electrical and clock misses come from nets that the flow keeps out of repair
(the scan enable, the test enable and one gated clock branch). They are the next
ECO's work, together with the three setup endpoints.

Second sign-off run
-------------------

With ``test_mode`` held at 0 in the comparison and the reset input's budget of its
own, ``signoff run signoff/pss_lane.toml --record`` on the same database (commit
2e59605) passed 25 checks: lock, design, size, structure, bench, coverage,
mutants, gatesim, equiv, rtl, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, constrained, exceptions and
sdc. Open are slack (-0.0869 ns), clocks (clock-pin slew) and electrical, as
above. The figures are in runs/signoff.csv.

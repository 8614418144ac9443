Top ECO in func: runs top-route-5, top-eco-2 and top-eco-3
============================================================

All at 8 threads on the lane views of run lane-eco-6.

top-route-5
-----------

The detailed route stage again from the global route of top-route-3 (commit
f062210, same inputs): the same sequence of 140, 20, 11, 1 and 0 antenna nets and
the same 49-minute iteration in antenna round 2, ``5_route: 5015.22 s elapsed``.
The stage repeats at a fixed thread count.

Probes on the database of top-eco-1
-----------------------------------

The new ECO script was first run by hand on the database of top-eco-1, in a
scratch folder, to judge its rounds before the stage.

============================================  =============  ==============  ============
Probe                                         WNS after (ns)  TNS after (ns)  Hold (ns)
============================================  =============  ==============  ============
func case analysis, round 1                   -0.65          -14.3           +0.02
and round 2 of the same kind                  -0.79          -15.7           +0.03
with extracted parasitics re-read, round 1    -0.48          -0.82           -0.01
and round 2                                   -0.47          -0.48           +0.03
============================================  =============  ==============  ============

With placement estimates loaded after the electrical repair, the round's last
hold repair put 26 hold buffers on lane-to-select paths, and the estimates read
setup 0.63 ns better than extraction on the same database. Re-reading the
extracted parasitics after that repair left 2 hold endpoints to fix instead of
30. The rest sat behind ``u_clock_control/_205_`` (``sg13g2_nand3_1``, 165 fF,
1.80 ns), which sizing cannot mend, so a slow-stage buffer step was added.

The flat BIST simulation of the top-eco-1 netlists failed on the delay-line
SRAM (``BIST_FAIL`` bit 0): the clock tree stage had tapped its early clock from
``clknet_3_3_0_u_ring/_0036_``, behind the ring's copy gate ``u_ring/_0077_``,
so the SRAM saw clock edges only during a ring update. The ECO now moves the tap
to an ungated ``clk`` net (``delaynet_93_clk``, 3.215 ns against 3.382 ns, 49 um
away); ``checks/bist_flat.sh`` then passes on all nine macros on the netlist of
top-eco-2. The tap is chosen in the clock tree stage by arrival and distance
alone, and that stage is left as it is until the top is rebuilt.

top-eco-2 (two rounds with electrical repair)
---------------------------------------------

Commit 1ea7288. Before the ECO the extracted route read -1.08 ns in func. Round 1
took the delay line's tap, 29 slow stages (buffers beside weak gates or buffers
made ``sg13g2_buf_8``), setup sizing, 85 hold buffers, 46 fanout buffers::

    0* | ... | -1.231 | -3.9 | -25.9 | 77 | u_select/_11702_/D
    final | ... | -0.343 | -1.2 | -0.6 | 3 | u_select/_11702_/D

After extraction round 1 read -1.78 ns, and round 2 -2.15 ns. In both, the worst
path runs through a fanout buffer that the round's ``repair_design`` made on
placement estimates::

    0.346   2.183   1.519   6.280 ^ fanout13160/X (sg13g2_buf_1)      round 1
    0.355   2.239   1.678   7.816 ^ fanout13213/X (sg13g2_buf_1)      round 2

The lane sums fan out over about 1.7 mm of the band to the select unit, which
placement spread along it. Sign-off on this database (probe run, own output
folder) passed placement, antenna, grid, routing, LVS, parasitics, corners,
gatesim, power, constrained, exceptions and sdc, and hold in every mode. It
failed:

=================  ============================================================
Check              Figure
=================  ============================================================
slack              setup/func/slow -2.151 ns, 48 endpoints, 46.9 ns in all
electrical         fanout13213/X 354.7 fF (limit 300)
clocks             port skew 0.572 ns at u_row_header/_2179_/CLK (limit 0.5);
                   clock-pin slew 219 ps at typical on 14 pins (limit 150)
ir                 VDD 4.74% (limit 0.6) at x = 30 um, VSS 2.46%
structure          12 lockup latches not listed
crossings          a ring chain bit renamed by the ECO's buffer (elec_3_net13102)
equiv              12 lane scan inputs rewired by scan stitching, not listed
=================  ============================================================

The 14 slow clock pins hang on leaf nets whose sinks are spread over 1.3 mm
(``clknet_leaf_5_u_select/_05649_``: sinks from x = 1,877 to 3,162 um), which
the round's clock repair does not split, since they have fewer than 9 sinks.
The IR drop is worst at the die's west end, 648 um from the nearest feed point:
the TopMetal2 straps run east-west and only the centerline pair is fed, so the
drop is a grid fault of the floorplan stage and cannot be mended by an ECO.

top-eco-3 (one round with electrical repair, two on timing alone)
-----------------------------------------------------------------

Commit bafd74d. The later rounds skip the electrical repair, so that the slow
stages and sizing work on extracted wires only.

==========  ===========  ============  ==========
Round       WNS (ns)     TNS (ns)      Hold (ns)
==========  ===========  ============  ==========
before      -1.08        -25.37        -0.26
1           -1.78        -29.58        -0.06
2           -0.60        -1.69         +0.03
3           -0.21        -0.31         +0.03
==========  ===========  ============  ==========

Figures after each round are the flow's own on the round's extraction, at the
slow corner in func. Round 2 made ``fanout13160`` and ``fanout13159`` (the
``sg13g2_buf_1`` stages of round 1) ``sg13g2_buf_8``; rounds 2 and 3 added 30
hold buffers and rerouted 120 and 32 nets. The stage took 2,453 s. The result
is 30,541 cells and 721,182 um2 of standard cells.

The sign-off run of record on this database (``signoff run
signoff/bogda_pss.toml --record``) gave setup -0.214 ns at the slow corner in func
on 2 of 17,616 endpoints (``u_lane0/sum_data[114]`` to ``u_select/_11817_/D``,
TNS -0.307 ns), hold +0.034 ns, and DRC (3,723 s of the run), LVS, equivalence,
gate simulation, crossings, routing, antenna, grid and power passing: SIGNOFF
OPEN with 24 checks passed, its figures written to runs/signoff.csv. Left open: IR drop (VDD
4.74%), electrical (18 slew and 6 capacitance pins on round-1 fanout buffers,
worst ``fanout13134/X`` 436.8 fF), clocks (port skew 0.574 ns, 5 clock pins at
219 ps) and the RTL comparison of the select tree.

The first round's electrical repair still makes these fanout buffers; the later
rounds leave limits alone, so the electrical misses stand. A fourth round and a
clock repair that splits leaf nets by distance were not run.

Own checks on the final netlists
--------------------------------

``make own-checks`` on the final netlists and parasitics of the sign-off runs of
top-eco-3 and lane-eco-6:

=======================  =====================================================================
Check                    Result
=======================  =====================================================================
floorplan, top           pass, 12 of 12 (16 chains, longest 1,519 flops; channels 20.16 um)
floorplan, lane          miss: utilization 52.8% against 52%
gating                   pass, 93.6% of flops gated
fourstate                miss: scan_out unknown in 11,432 samples, until the chain-end flops
                         (no reset) are loaded
flat timing              miss: func slow setup -0.543 ns, fast hold -0.030 ns, insertion
                         delay 4.754 ns at u_delay_collar/_085_/CLK
power                    pass: idle 4.5%, partial load 60.6% of full load
scan shift               pass, 16 chains
flat BIST                pass, nine SRAMs
=======================  =====================================================================

Three faults of the checks were found on the way and mended. Flat timing and
power looked for the lanes as ``u_lane*``, which now also matches the clock
buffers beside them; both match by reference. Both read the SPEFs with the
files' divider, with which the top's file matched none of its nets (113,710
drivers unannotated); both now keep the timer's divider and fail on more than 100
unannotated drivers. That guard was seen to fail on a bad input (the lane's SPEF
given as the top's): ``flat_timing: FAIL, func fast: 20738 drivers without
parasitics``. The four-state run lost bits behind the clock trees with the kit's
zero-delay flop models (its result words differed from the RTL's); with 10 ps of
clock-to-Q they equal the RTL's.

The flat BIST fails on a netlist copy with one delay-line SRAM output bit
disconnected (status 0005), but passes with two data bits swapped, since the
march writes the same value to every bit; LVS and equivalence cover that case.

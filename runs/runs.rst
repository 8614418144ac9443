Runs
====

One row per run that reached a stage. Slack is at the slow corner with OCV and
uncertainty; hold is the worst hold slack before the clock tree, so it is not yet
repaired. Cells are placed cells without fill; area is standard-cell area.

=========================  =======  ============  ========  ========  =========  ========  ===  ==============  ==========
Run                        Commit   Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cells           Area (um2)
=========================  =======  ============  ========  ========  =========  ========  ===  ==============  ==========
lane-trial-parallel-mult   673a7e0  synthesis     n/a       n/a       n/a        n/a       n/a  23,843 (H = 8)  n/a
lane-trial-serial-mult     4a78938  synthesis     n/a       n/a       n/a        n/a       n/a  17,283 (H = 8)  n/a
lane-place-1               4a78938  placement     -0.039    -0.1      -0.72      n/a       n/a  24,320          395,955
top-place-1                ddfa6e0  placement     0.00      0.00      -0.34      n/a       n/a  21,325          603,054
lane-place-2               6eb4ba8  placement     0.00      0.00      -0.71      n/a       n/a  24,533          396,227
lane-cts-1                 c093426  clock tree    -0.02     -0.02     +0.03      n/a       n/a  26,244          443,278
lane-groute-1              c093426  global route  -0.14     -1.44     0.00       0         n/a  26,660          446,970
lane-route-1               c093426  ECO round 2   -0.087    -0.15     +0.019     0         0    26,745          448,064
lane-eco-2 (on a copy)     5537459  ECO           -0.09     -0.17     +0.11      0         0    n/a             n/a
top-place-2                6eb4ba8  placement     +0.20     0.00      -0.31      n/a       n/a  n/a             n/a
top-cts-1                  513cf23  clock tree    -2.07     -4.36     +0.03      n/a       n/a  27,905          702,703
top-groute-1 (stopped)     513cf23  global route  -3.99     -2,108    -5.23      0         n/a  n/a             n/a
lane-eco-3 (stopped)       3b71578  ECO round 2   -0.87     -6.45     -0.02      0         0    n/a             n/a
lane-eco-4 (stopped)       3b71578  ECO round 2   -0.00     -0.00     -0.016     0         0    n/a             n/a
lane-eco-5                 3f93554  ECO round 3   +0.011    0.00      +0.032     0         0    27,495          454,926
lane-eco-6                 a4c2c05  ECO round 3   +0.011    0.00      +0.032     0         0    n/a             455,117
top-groute-2b              513cf23  global route  -0.93     -17.6     -0.24      0         n/a  n/a             n/a
top-route-1 (failed)       3b71578  detail route  -1.13     -22.9     -0.29      0         0    n/a             n/a
top-route-3                d11f8d9  detail route  -1.08     -25.37    -0.26      0         0    30,236          716,262
top-eco-1                  d11f8d9  ECO round 1   -0.980    -16.98    -0.066     0         0    30,623          729,804
top-route-4 (boxed)        a4c2c05  detail route  n/a       n/a       n/a        0         0    n/a             n/a
top-route-5                f062210  detail route  -1.08     -25.37    -0.26      0         0    30,236          716,262
top-eco-2                  1ea7288  ECO round 2   -2.151    -46.89    +0.03      0         0    n/a             n/a
top-eco-3                  bafd74d  ECO round 3   -0.214    -0.31     +0.034     0         0    30,541          721,182
lane-touch-1               a597860  touch-up      +0.003    0.00      +0.03      0         0    n/a             n/a
lane-touch-2 (stopped)     n/a      touch-up      n/a       n/a       n/a        n/a       n/a  n/a             n/a
lane-touch-3 (stopped)     n/a      touch-up      n/a       n/a       n/a        n/a       n/a  n/a             n/a
lane-touch-4               n/a      touch-up      -0.003    -0.00     +0.03      0         0    n/a             n/a
lane-touch-5               9b75a22  touch-up      +0.0115   0.00      +0.0324    0         0    n/a             455,180
top-eco-trial-2            9b75a22  ECO round 2   +0.02     0.00      +0.01      0         0    n/a             n/a
top-eco-trial-2 round 3    9b75a22  ECO round 3   +0.021    0.00      +0.034     0         0    n/a             n/a
top-route-6 (stalled)      cb6f2cb  detail route  n/a       n/a       n/a        0         96   n/a             n/a
top-eco-trial-3 (stalled)  n/a      ECO round 1   n/a       n/a       n/a        0         55   n/a             n/a
top-route-7                e3ee106  detail route  -0.64     -14.20    -0.21      0         0    30,222          717,312
top-eco-4                  e3ee106  ECO round 3   +0.02     0.00      +0.03      0         0    30,494          722,088
top-eco-5                  9a51d5f  ECO round 4   -0.01     -0.01     +0.03      0         0    31,110          731,682
top-eco-split (stopped)    n/a      ECO round 2   -5.11     -391.89   +0.02      0         n/a  n/a             n/a
top-eco-6                  4e3ea2a  ECO round 4   -0.18     -0.42     +0.01      0         0    30,833          727,237
top-touch-1                4e3ea2a  touch-up      +0.01     0.00      +0.03      0         0    30,817          727,139
top-touch-2 (not kept)     n/a      touch-up      -0.01     -0.02     +0.03      0         0    n/a             n/a
top-reroute-1 (stopped)    5127d81  touch-up      +0.06     0.00      +0.02      0         0    n/a             n/a
top-reroute-2 (stopped)    b86498c  touch-up      +0.08     0.00      +0.03      0         0    n/a             n/a
top-reroute-3 (failed)     e047a3a  touch-up      +0.07     0.00      +0.02      0         0    n/a             n/a
top-reroute-4              4a7ed96  touch-up      +0.06     0.00      +0.03      0         0    30,874          728,356
lane-recover-1             n/a      recovery      -0.011    n/a       +0.03      0         0    n/a             449,592
lane-recover-2             7ff1a46  recovery      +0.044    0.00      +0.034     0         0    27,524          449,617
top-closure-1 (stopped)    0d57068  touch-up      +0.10     0.00      +0.03      0         0    30,514          722,636
top-closure-2              d871cf2  touch-up      +0.11     0.00      +0.03      0         0    30,514          722,636
lane-antenna-1             973cebb  antenna       +0.044    0.00      +0.034     0         0    27,525          449,623
top-antenna-trial          973cebb  antenna       n/a       n/a       n/a        0         0    n/a             n/a
top-antenna-1              6635c0c  antenna       +0.10     0.00      +0.03      0         0    30,516          723,196
top-upd-1                  7087ea9  antenna       +0.10     0.00      +0.03      0         0    n/a             n/a
top-upd-2                  2e4e439  hold          +0.086    0.00      +0.031     0         0    31,698          741,846
top-tm2-1 (failed)         573943e  antenna       n/a       n/a       n/a        0         0    31,519 (ECO)    n/a
top-tm2-2                  489a86c  hold          +0.093    0.00      +0.034     0         0    n/a             740,940
top-tm2-3                  8f83e10  hold          +0.091    0.00      +0.030     0         0    31,588          741,055
=========================  =======  ============  ========  ========  =========  ========  ===  ==============  ==========

Records: lane_sizing.rst, lane_place_1.rst, lane_route_1.rst, lane_eco_2.rst, top_cts_1.rst,
top_groute_2.rst, lane_eco_3.rst, top_route_1.rst, top_eco_1.rst, top_eco_2.rst, lane_touch.rst, top_rebuild.rst,
top_route_7.rst, top_eco_6.rst, top_reroute.rst, lane_recover.rst, top_closure.rst, antenna.rst, top_upd.rst,
top_tm2.rst.

lane-eco-5 and lane-eco-6 slack is sign-off's own (signoff run on each; lane-eco-6 is the run of
record in runs/signoff.csv). top-route-1 slack is on global routes, before extraction; top-route-3 slack is
on the extracted route in func, before the ECO, as is top-route-5's. top-eco-1,
top-eco-2 and top-eco-3 slack is sign-off's own (timing groups only for top-eco-1,
a probe run for top-eco-2, the run of record for top-eco-3). top-route-4 left 20 antenna nets (check_antennas) and 0 router violations; it was not
extracted or timed.

Slack from lane-cts-1 on is after extraction of the routed or estimated wires; lane-route-1 is
sign-off's own figure (signoff run at commit c093426 with the configuration of that time).

lane-touch-1 and lane-touch-4 slack is the flow's own timing after the stage
(``reports/timing_func_slow.txt``); lane-touch-2 to -4 ran scripts between commits that were not kept
(runs/lane_touch.rst says what each changed). lane-touch-5 slack is sign-off's own, and it
is the lane's run of record. top-eco-trial-2 is the top's new ECO script run by
hand in a scratch folder on the route of top-route-5, with the flow's own slack
after its second round; its round 3 slack is sign-off's own (a probe with --only
slack,clocks,electrical). top-route-6 was stopped in its second antenna round with 96 router
violations open in its third guides-tiles iteration. top-eco-trial-3 ran trial 2's
script with a gate-advance step, and stalled in its first round's route. top-route-7 is the rebuilt
top's route with each antenna round in a session of its own, its slack on the extracted route in func before the
ECO; top-eco-4 slack is the flow's own after its third round (sign-off: setup -0.146 ns, hold -0.114 ns), and
top-eco-5 slack the flow's own after its fourth.
top-eco-split ran the new clock split alone on the route of top-route-7 and was stopped in its third round;
top-eco-6 ran it with the lockup buffers and input padding of commit 4e3ea2a, its slack the flow's own after its
fourth round. top-touch-1 is the top's touch-up stage on top-eco-6, its slack the flow's own
(``reports/timing_func_slow.txt``), and it was the top's run of record before top-reroute-4 (runs/top_eco_6.rst). top-touch-2 added a setup margin and an antenna
margin to that stage and was not kept.
top-reroute-1 to -4 add the reroute stage after the ECO and extend the touch-up, each from the ECO database of
top-eco-6, their slack the flow's own (runs/top_reroute.rst). top-reroute-1 and -2 were stopped before the end of
their sign-off runs, top-reroute-3 failed sign-off's clock-pin slew, and top-reroute-4 is the top's run of record.
lane-antenna-1 and top-antenna-1 add stage 6_antenna at both levels (runs/antenna.rst); their slack is sign-off's
own (lane-antenna-1 +0.0444 ns, top-antenna-1 +0.1008 ns), and they are the runs of record. top-antenna-trial ran the
top's stage in a scratch folder on the touch-up database of top-closure-2 (4 threads), and was not timed. top-antenna-1 was
built again from synthesis on the lane's new views, and a fresh clone with an empty build folder rebuilt both
runs' databases bit for bit.
top-upd-1 is the top built from synthesis on the RTL of commit 7087ea9 (runs/top_upd.rst); its slack is the flow's
own (6_timing), and sign-off failed it (crossings, clocks, equiv and rtl). top-upd-2 keeps its stages up to the
reroute and runs the touch-up of commit 7c629cf, 6_antenna and the new stage 6_hold (commit 2e4e439); its slack is
sign-off's own, and it was the top's run of record until top-tm2-3.
top-tm2-1 to top-tm2-3 lay the top out from synthesis with a 5 um gap between its supply straps (runs/top_tm2.rst).
top-tm2-1 stopped in 6_antenna; top-tm2-2 ran 6_antenna and the later stages again and failed sign-off's electrical
check (slack sign-off's own); top-tm2-3 ran 6_touch and the later stages again, gives SIGNOFF PASS (slack
sign-off's own), and is the top's run of record.

BOGDA-PSS release 1.0
=====================

Release 1.0 hands over ``bogda_pss``, the plane-sweep road-height estimator of the
stereo ADAS camera, as a hard block in IHP SG13G2 at 140 MHz. The top level holds
four hardened instances of the lane partition ``pss_lane`` and the two-port
delay-line SRAM. The chip integrates the top only. The lane's views come with it
for flat timing across the hierarchy and for the power and IR reports.

This commit is release 1.0. Both levels give SIGNOFF PASS in recording runs
(``--record``) and release runs (``--release``) of sign-off on the runs of
record, nothing is open in ``signoff/pending``, and the project's own checks pass
on the same final netlists, 10 of 10. In a fresh clone whose build folder started
empty, ``make signoff SIGNOFF_FLAGS=--release`` (which includes ``make
handoff``) gave SIGNOFF PASS at both levels and 10 of 10 own checks, and every
figure and every database equal to the runs of record (Reproduction). The
layout stages of that clone ran in two ``make`` commands before it, at earlier
commits with the same stage inputs; the section below says which.

Contents
--------

``make handoff`` writes the views below into ``build/handoff`` from the routed
databases of the runs of record, with a manifest (``MANIFEST.csv`` of each level)
that gives the run, the commit and the sha256 of every file. The corners are slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, SRAMs at -55 C as
the kit gives them).

====================  ===================================  ===================================
View                  ``bogda_pss``                        ``pss_lane``
====================  ===================================  ===================================
GDS                   layout with lanes and SRAMs merged   layout with its two SRAMs
LEF                   outline, pins, ``VDD`` and ``VSS``   outline, pins, ``VDD`` and ``VSS``
                      on TopMetal2, obstructions           on TopMetal1, obstructions
Liberty               slow, typical, fast                  slow, typical, fast
netlist               final Verilog with scan chains       final Verilog with scan chains
SPEF                  slow, typical, fast                  slow, typical, fast
SDC                   ``func``, ``capture``, ``shift`` at  ``func``, ``capture``, ``shift`` at
                      each corner                          each corner
power report          workload, partial load and idle,     workload, partial load and idle,
                      lanes included                       as each lane instance draws it
IR report             static drop at 1.0 and 1.25 times    static drop at 1.0 and 1.25 times
                      the workload, both levels added      the workload
====================  ===================================  ===================================

The Liberty views have tables over input slew and output load, sampled at 4 clock
and 6 data slews. The SDCs state every port budget as a number, so they are read
without the sign-off tool. ``make check-views`` compares each level's LEF with its
GDS and times the top through its Liberty view against flat timing of both final
netlists.

The documents of the release are in the repository at the release commit:

=============================  ==========================================================
Document                       Content
=============================  ==========================================================
README.md                      what the design is, targets against measured results,
                               build and test, what is closed and what is open
doc/specification.rst          function, arithmetic, ring, BIST, resets, floorplan, clocks
doc/interface.rst              what is seen at the ports and in the ring, order of
                               requests that meet
doc/integration.rst            outline and pins, power feed, clocks, resets, port budgets,
                               scan, bring-up, views, known weaknesses
doc/verification.rst           reference model, testbench runs, coverage
doc/design_review.rst          failing cases found in the plan, fixes, covering runs
runs/runs.rst                  table of the runs, with a record of each deciding run
=============================  ==========================================================

Runs and commit of record
-------------------------

====================================  ==============================  ===================================
Item                                  Run                             Commit
====================================  ==============================  ===================================
release                               lane-antenna-1, top-antenna-1   this commit (README names it)
lane run of record                    lane-antenna-1                  973cebb (stage inputs)
top run of record                     top-antenna-1                   6635c0c (stage inputs)
``make handoff`` on a clean checkout  lane-antenna-1, top-antenna-1   88fe80d (``MANIFEST.csv``)
layout from a clean checkout          lane-antenna-1, top-antenna-1   bcadd56 (``make lane-views``),
                                                                      6635c0c (``make top-final``)
``make signoff`` on a clean checkout  n/a                             88fe80d, with ``SIGNOFF_FLAGS=--release``
====================================  ==============================  ===================================

The runs of record before these were lane-recover-2 (commit 7ff1a46) and
top-closure-2 (commit d871cf2), which the strict antenna check failed on three
nets (runs/antenna.rst).

The tools are those of the build machine, at these versions: Yosys 0.69 with
read_slang, OpenROAD 26Q2, OpenSTA 3.1.0, KLayout 0.30.8, Verilator 5.046, Icarus
Verilog 13.0, the sign-off command ``signoff`` 1.6d, and the IHP SG13G2 kit in
``$PDK_ROOT`` with the flow platform in ``$FLOW_HOME/platforms/ihp-sg13g2``.

Sign-off state
--------------

=======================  =====================================  ==================================
Level                    Verdict                                Checks passed
=======================  =====================================  ==================================
``pss_lane``             SIGNOFF PASS, ``--record`` and         29 (record), 30 (release)
                         ``--release`` runs of lane-antenna-1
``bogda_pss``            SIGNOFF PASS, ``--record`` and         30 (record), 31 (release)
                         ``--release`` runs of top-antenna-1
own checks               all pass                               10 of 10
=======================  =====================================  ==================================

DRC and LVS pass at both levels. At the top both take each lane as a black box
that passed in the lane's own run. The recording run's DRC (the kit's main and
extra rules) ended 3,008 s after the run began; the release run ran the kit's
590 main rules, without the extra rules and density (sign-off's note: a release of
over 10,000 cells), and ended its DRC at 503 s. The top's mutants check caught 28
of 30 mutants and 19 of 20 control mutants, and its survivors (6, 18 and 93) are
those of the verification document. The own checks ran in one ``make
own-checks`` on the databases of the runs of record:

============================  ==========  ==================================================
Check                         Result      Figure
============================  ==========  ==================================================
``check-floorplan-lane``      PASS        15 checks, utilization 52.3%
``check-floorplan-top``       PASS        12 checks, channels 20.16 um, aspect 6.00:1
``check-gating``              PASS        93.6% of flops behind a clock gate
``check-fourstate``           PASS        control outputs known after reset
``check-flat-timing``         PASS        setup +0.045 ns, hold +0.033 ns, insertion
                                          delay 4.499 ns
``check-power``               PASS        idle 4.5%, partial load 60.7% of full load
``check-scan-shift``          PASS        16 chains, longest 1,519 flops
``check-bist-flat``           PASS        all nine SRAMs pass
``check-antenna-top``         PASS        no marker on the top's GDS
``check-views``               PASS        LEFs alike at both levels, top Liberty within
                                          2.2 ps optimistic and 11.3 ps pessimistic
============================  ==========  ==================================================

Open at this commit: no sign-off item and no own check. Top mutant 18 (lane 0
clock held 34 cycles after the last pixel, not 32) survives sign-off's mutant run
within its bar (28 of 30 caught) and is open in the verification document: the
specification does not fix the point from which the 32 cycles count.

Known weaknesses
----------------

The integration notes give each with its figure and run. In short:

* The setup margins are thin: +0.044 ns in the lane, +0.101 ns at the top and
  +0.045 ns flat. Hold is +0.033 to +0.034 ns at the fast corner. The top's
  ``clk`` port skew is 0.425 ns against 0.5 ns.
* The insertion delay of 4.499 ns is close to its 4.6 ns cap.
* The Liberty views are sampled at 4 clock and 6 data slews from
  ``write_timing_model``, and paths through the block at the first clock slew.
* The ECO's incremental global route can detour nets, and the reroute stage
  mends only those over twice their pin span.
* The detailed router can stall for over 20 minutes in one single-threaded
  iteration.
* The top touch-up's antenna fallback and clock buffer move were added for faults
  seen once, in top-closure-2 and top-closure-1, and did not run in top-antenna-1.
* Stage ``6_antenna`` found nothing to repair at the top in top-antenna-1; its
  buffer beside a lane pin has run only in a trial on top-closure-2.
* The flat BIST does not detect two swapped SRAM data bits, which LVS and
  equivalence cover.
* Sign-off's mutant runs leave survivors, argued equivalent in the verification
  document, except top mutant 18, which is open.

Reproduction
------------

A fresh clone of the repository (``git clone``) with its ``build`` link to an
empty folder ran, at 8 threads, ``make lane-views`` at commit bcadd56, ``make
top-final`` at commit 6635c0c and ``make signoff SIGNOFF_FLAGS=--release`` at
commit 88fe80d, one after the other in the same clone and build folder. The
lane's stages up to ``6_recover`` have the same inputs at all three commits, so
the second command kept them and built the rest of both levels; the third
rebuilt no layout stage (58 stages with inputs unchanged), wrote the hand-off
(``make signoff`` includes ``make handoff``) and ran both sign-offs and the own
checks. The commits after 88fe80d change documents and records only. The
figures of the runs of record come from the kept build folder of the
development runs (``--record``, own checks, hand-off); a figure matches when it
is equal at the precision given here.

===========================================  ==============================  ==============================  =======
Figure                                       Runs of record                  Clean checkout                  Match
===========================================  ==============================  ==============================  =======
lane verdict, checks passed                  SIGNOFF PASS, 30 (release)      SIGNOFF PASS, 30 (release)      yes
top verdict, checks passed                   SIGNOFF PASS, 31 (release)      SIGNOFF PASS, 31 (release)      yes
lane setup, hold (ns)                        +0.0444, +0.0344                +0.0444, +0.0344                yes
top setup, hold (ns)                         +0.1008, +0.0327                +0.1008, +0.0327                yes
flat setup, hold (ns)                        +0.045, +0.033                  +0.045, +0.033                      yes
insertion delay, flat (ns)                   4.499                           4.499                           yes
top clock pin slew, typical (ps)             125.83                          125.83                          yes
top IR drop ``VDD``, ``VSS``                 0.409%, 0.389%                  0.409%, 0.389%                  yes
IR drop at 1.25 times the workload           0.804%, 0.788%                  0.804%, 0.788%                  yes
lane utilization                             52.3%                           52.3%                           yes
clock gating                                 93.6%                           93.6%                           yes
idle, partial load (share of full load)      4.5%, 60.7%                     4.5%, 60.7%                     yes
scan shift, longest chain                    pass, 1,519 flops               pass, 1,519 flops                      yes
flat BIST, four-state, strict antenna        pass, pass, pass                pass, pass, pass                      yes
top die size (um)                            6,486.72 x 1,081.08             6,486.72 x 1,081.08             yes
views check, LEFs against GDS                PASS, PASS                      PASS, PASS                       yes
views check, top Liberty against flat        +2.2 / -11.3 ps, 672 checks     +2.2 / -11.3 ps, 672 checks                       yes
own checks                                   10 of 10                        10 of 10                       yes
===========================================  ==============================  ==============================  =======

Files: every database, netlist, DEF, LEF, Liberty view and SDC of both levels is
bit for bit the same in both build folders. The GDS and SPEF files differ only in
their date records (GDS compared with the dates of its library and structure
records zeroed), and of the 23 hand-off files of each level, the 14 without a
date are equal by sha256; the power and IR reports differ only in the line that
gives the databases' dates. The recording runs' figures (lane 29 and top 30
checks passed, runs/signoff.csv) and the release runs' verdicts were the same in
the kept build folder.

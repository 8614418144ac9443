Lane touch-up after the ECO: runs lane-touch-1 to lane-touch-5
===============================================================

The lane's sign-off run on the ECO of run lane-eco-6 left two items open: two
clock pins at 159.1 ps at the typical corner (limit 150) and SRAM 1
``A_DOUT[13]`` at 64.21 fF at the slow corner (limit 64). Both lay just outside
what the ECO's own loop tests, so the ECO stage itself is kept, and a touch-up
stage (``flow/pss_lane/touch.tcl``, stage ``6_touch``) works on its database.
All runs at 8 threads; each stage took 405 to 489 s.

Causes
------

The slow pins sat on ``clknet_5_14_0_u_store/_051_``, a ``sg13g2_buf_8`` leaf
with four registers and 182 fF of wire. The ECO had moved the buffer to the
centre of its loads, which lie in two pairs far apart, so two pins still saw
227 ps at the slow corner. The SRAM output was a two-pin net to its wrapper
register with 61 fF of wire and 1.69 ns of setup slack.

Fixes and their faults
----------------------

=============  ============================================================  ===============================================
Run            Change                                                        Result
=============  ============================================================  ===============================================
lane-touch-1   twin buffer on the same input for each slow leaf, SRAM        clock slew and capacitance met; port skew
               outputs above 58 fF buffered at the pin                       0.50267 ns at ``g_sram[0].u_collar/_267_``
                                                                             (limit 0.5), func setup +0.003 ns
lane-touch-2   late port registers' useful-skew delay cells made buffers,    stopped: run after the clock edits, whose new
               with the limit read after the twins                           nets read early, it found no late register
lane-touch-3   the same, ahead of the clock edits                            stopped to take the next fix
lane-touch-4   twins only on leaves of registers, unique twin names          ``_267_`` clocks mended, but the BIST address
                                                                             path missed setup by 0.003 ns
lane-touch-5   hold cells traded by timed trial swaps (``hold9641``, a        SIGNOFF PASS
               ``sg13g2_dlygate4sd3_1``, became a ``sg13g2_buf_2``)
=============  ============================================================  ===============================================

The port skew of lane-touch-1 came from the ECO's useful skew on the collars'
address registers (a ``sg13g2_dlygate4sd1_1`` on each clock pin) and a twin on
the level-4 net above them. Hold-cell delays depend on their loads
(``hold9641`` took 1.48 ns at the slow corner into a long wire), so a table of
nominal delays could not say which swap keeps hold, and each swap is now timed.
An ECO trial at the top showed that a twin in a delay chain moves whole branches
(1.16 ns of skew), hence leaves only.

Sign-off on lane-touch-5
------------------------

``SIGNOFF PASS pss_lane: 29 passed``, from ``signoff run signoff/pss_lane.toml``:

=======================================  ===================  ===================
Figure                                   lane-eco-6           lane-touch-5
=======================================  ===================  ===================
setup, slow                              +0.011 ns            +0.0115 ns
hold                                     +0.032 ns            +0.0324 ns
clock-pin slew, typical                  159.07 ps (2 over)   131.88 ps
worst SRAM output load, slow             64.21 fF             55.44 fF
port skew, slow                          0.494 ns             0.381 ns
standard-cell area                       455,117 um2          455,180 um2
=======================================  ===================  ===================

The utilization check (``checks/floorplan.tcl``) still reads 52.8% against
52%. The setup margin stays at 11.5 ps.

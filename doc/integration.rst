BOGDA-PSS integration notes
===========================

``bogda_pss`` is a hard block in IHP SG13G2 for the strip between the ISP and the
vision DSP. It takes the rectifier's pixel stream on its west edge, sends result
words to the memory writer on its east edge, and is configured and tested through
a register ring on its north edge. Inside, four hardened instances of the lane
partition ``pss_lane`` stand in a row along the south side, under a band of top
logic along the north side. The ports and their protocols are specified in the
interface document, and the design in the specification.

Hand-off views
--------------

The views of both levels are built by ``make handoff`` from the routed databases.
The chip team integrates ``bogda_pss`` only, since its views already contain the
four lanes. The views of ``pss_lane`` are handed over beside them for flat timing
across the hierarchy, together with the power and static IR reports of both
levels.

=====================  ====================================================
View                   Content
=====================  ====================================================
GDS                    layout of the block, lanes and SRAMs included
LEF                    abstract with pins, supply straps and obstructions
Liberty                timing model at the slow (1.08 V, 125 C), typical
                       (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
netlist                Verilog netlist of the routed block with its scan chains
SPEF                   parasitics extracted from the routed database
SDC                    one set per mode: ``func``, ``capture``, ``shift``
=====================  ====================================================

The SRAM models of the kit characterize the fast corner at -55 C where the
standard cells use -40 C, and the fast views combine the two as the kit gives
them.

Floorplan and pins
------------------

The block is a 6:1 strip of about 5,870 x 980 um. The lanes (about 1,445 x 650 um
each) are placed in orientation R0 along the south edge with 20 um channels
between them. The top's logic and its two-port delay-line SRAM fill a band about
290 um tall along the north edge.

==========  =================================================================
Edge        Ports
==========  =================================================================
west        ``pix_valid``, ``pix_sof``, ``pix_sol``, ``pix_left``,
            ``pix_right``
east        ``res_valid``, ``res_ready``, ``res_data``
north       ``ring_clk``, ``ring_rst_n``, ``ring_en``, ``ring_upd``,
            ``ring_in``, ``ring_out``, and near the middle ``clk``,
            ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
south       none
==========  =================================================================

Signal routing inside the block uses Metal1 to Metal5, and TopMetal1 and
TopMetal2 carry its supply grid, so the chip routes no signals over the block.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 1.2 V nominal. Each
lane has Metal1 rails, Metal5 straps that also connect the SRAMs' Metal4 supply
pins, and TopMetal1 straps that are its supply pins. The top has the same
grid in its band and TopMetal2 straps over the whole block, joined to the lanes'
TopMetal1 straps.

The chip feeds each rail at five points on TopMetal2 along the block's horizontal
centerline, at x = (2i + 1) W/10 for i = 0 to 4, where W is the block width. For a
width of 5,870 um these are x = 587, 1,761, 2,935, 4,109 and 5,283 um.

The requirements allow a static drop of 2% per rail at 1.25 times the power of the
sustained workload, which is 1.6% at that power. It is shared as 0.6% in the top's
grid, from the feed points to the lanes' TopMetal1 pins, and 1.0% inside a lane.
The chip's own drop up to the feed points is outside this budget.

Clocks
------

``clk`` (140 MHz) and ``ring_clk`` (20 MHz) are asynchronous. Every signal that
crosses between them goes through a two-flop synchronizer or the four-phase
update handshake, and the two clocks are timed as asynchronous.

``clk`` enters at the north edge near the middle. The top's tree runs along the
band to a root clock gate above each lane, so a disabled or idle lane has no
clock. The insertion delay from the ``clk`` port to any register or SRAM clock pin
is at most 4.6 ns at the slow corner, budgeted as 2.0 ns from the port to a lane's
clock pin, 2.3 ns inside the lane and 0.3 ns of margin. The top's own registers
are balanced to the lanes' mean arrival. ``ring_clk`` has a balanced trunk the
length of the band.

The timing modes are these:

===========  ========  ============  =============  ===========
Mode         ``clk``   ``ring_clk``  ``test_mode``  ``scan_en``
===========  ========  ============  =============  ===========
``func``     7.142 ns  50 ns         0              0
``capture``  50 ns     50 ns         1              0
``shift``    50 ns     50 ns         1              1
===========  ========  ============  =============  ===========

``test_mode`` and ``scan_en`` are set by case analysis in each mode.

The targets hold at the slow corner with 5% OCV and 0.2 ns setup and 0.05 ns hold
uncertainty, and hold also closes at the fast corner. BIST runs on ``clk`` and is
timed in ``func``. In the test modes ``test_mode`` forces every clock gate on and
bypasses the reset synchronizers. The block has 16 scan chains of at most 2,000
flops, each on one clock, with a lockup latch where a chain passes between the
top and a lane.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers.
They assume that every input is driven by ``sg13g2_buf_4`` and every output
loads 10 fF.

==============================  ==========  ===============  ===============
Ports                           Mode        Input delay      Output delay
==============================  ==========  ===============  ===============
``pix_*``                       ``func``    3.2 ns
``res_ready``                   ``func``    3.6 ns
``res_valid``, ``res_data``     ``func``                     2.9 ns
``ring_*``                      ``func``    25 ns            25 ns
every port                      test modes  20 ns            20 ns
==============================  ==========  ===============  ===============

The ring budget is half the ring period. The ring host launches ``ring_en``,
``ring_upd`` and ``ring_in`` on the falling edge of ``ring_clk`` and samples
``ring_out`` on the rising edge.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asynchronous on assertion, and
released inside the block through two-flop synchronizers on ``clk`` and
``ring_clk``. Their minimum low times are 4 ``clk`` cycles and 2 ``ring_clk``
cycles, counted with the clock running. The two resets are independent, and the
chip may assert and release them in any order. The interface document gives what
each one clears.

Bring-up
--------

Software brings the block up in this order:

1. With both clocks running, hold ``rst_n`` and ``ring_rst_n`` low for at least
   their minimum times and release them.
2. From the third ``ring_clk`` edge after the release, shift in the 1,586-bit
   image with the coefficients, ``B0``, ``BR``, ``ROW_WIDTH``, ``LANE_EN``,
   ``OVF_CLR`` at 0 and ``BIST_START`` at 1.
3. Request an update with ``ring_upd``, keeping ``ring_en`` low as the host rules
   of the interface document require. The copy makes the configuration active
   and starts BIST.
4. Wait at least 500 ``ring_clk`` cycles (25 us) for BIST and the status
   synchronizers, then read the ring back while shifting in the same image with
   ``BIST_START`` at 0. The status read must show ``BIST_DONE`` at 1,
   ``BIST_BUSY`` at 0 and ``BIST_FAIL`` at 0. If ``BIST_DONE`` is still 0 the read
   is repeated.
5. Start the first frame with ``pix_sof``. Pixels sent earlier produce no words.

Later configuration changes may be shifted in at any time. To keep UPD off every
word, each is copied between frames, with its request edge at least 10 ``clk``
cycles before the next frame's ``pix_sof`` and ``BIST_START`` at 0. An overflow is cleared by an
update with ``OVF_CLR`` at 1, after which the host loads 0 into that bit again.
After a core reset alone the active configuration is 0 and every lane is disabled,
so the host requests an update of the image that the chain still holds. After a
ring reset alone the chain may hold a partly shifted image, and the host reloads
it before the next update.

Known limitations
-----------------

The open items of the sign-off are listed in the README's table of targets and
results.

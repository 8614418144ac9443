BOGDA-PSS specification
=======================

BOGDA-PSS estimates the height of the road in front of a stereo camera by plane
sweep. The rectifier delivers a left and a right 10-bit image, one pixel pair per
cycle. For every 8x8-pixel cell of the left image the block scores 32 road-plane
height hypotheses by the sum of absolute differences (SAD) between the left pixels
and the right image warped by each hypothesis, picks the best one, refines it
parabolically to a 4-bit fraction and sends one 64-bit result word per cell to the
memory writer.

Because the pair is rectified, the homography of each plane hypothesis reduces to a
horizontal disparity that is affine in row and column. The warp is therefore a
horizontal fetch with linear interpolation from a 32-pixel window of right pixels.

The block is implemented in IHP SG13G2 at 140 MHz as a top level, ``bogda_pss``,
that holds four hardened instances (``u_lane0`` to ``u_lane3``) of one lane
partition, ``pss_lane``. Each lane evaluates ``HYP_PER_LANE`` hypotheses (8 in this
release). Lane k holds hypotheses 8k to 8k+7.

Names
-----

============================  =====================================================
Item                          Name
============================  =====================================================
top level                     ``bogda_pss``, configuration signoff/bogda_pss.toml
lane partition                ``pss_lane``, configuration signoff/pss_lane.toml
sizing parameter              ``HYP_PER_LANE``, range 6 to 10, set to 8
core clock, reset             ``clk`` (140 MHz, 7.142 ns), ``rst_n``
ring clock, reset             ``ring_clk`` (20 MHz, 50 ns), ``ring_rst_n``
modes                         ``func``, ``capture``, ``shift``
============================  =====================================================

Top-level ports
---------------

=================  =====  =========  ==========================================
Port               Width  Direction  Function
=================  =====  =========  ==========================================
``clk``            1      in         core clock, 140 MHz
``rst_n``          1      in         core reset, active low, asynchronous assert
``pix_valid``      1      in         a pixel pair is offered in this cycle
``pix_sof``        1      in         this pixel is the first of a frame
``pix_sol``        1      in         this pixel is the first of a row
``pix_left``       10     in         left pixel
``pix_right``      10     in         right pixel
``res_valid``      1      out        a result word is offered
``res_ready``      1      in         the memory writer takes the word
``res_data``       64     out        result word
``ring_clk``       1      in         register ring clock, 20 MHz
``ring_rst_n``     1      in         ring reset, active low, asynchronous assert
``ring_en``        1      in         shift the chain on this ring_clk edge
``ring_upd``       1      in         copy the chain into the core (rising level)
``ring_in``        1      in         chain input
``ring_out``       1      out        chain output
``test_mode``      1      in         scan test mode (0 in func)
``scan_en``        1      in         scan shift enable (0 in func)
``scan_in``        16     in         scan chain inputs
``scan_out``       16     out        scan chain outputs
=================  =====  =========  ==========================================

Every input is sampled on the rising edge of its clock. ``pix_*``, ``res_*`` and
``rst_n`` belong to ``clk``, ``ring_*`` to ``ring_clk``.

Pixel input
-----------

Frames and rows
~~~~~~~~~~~~~~~

A frame starts with the pixel that has ``pix_sof`` and ``pix_sol`` both high; that
pixel is row 0, column 0. Every later pixel with ``pix_sol`` high starts the next
row. Within a row, each accepted pixel is the next column, whatever the gaps in
``pix_valid``. ``pix_sof`` and ``pix_sol`` are read only while ``pix_valid`` is high.
A pixel with ``pix_sof`` high and ``pix_sol`` low is taken as a frame start too.

There is no backpressure. The block accepts every pixel with ``pix_valid`` high,
except in the cases below, in which the pixel is dropped without any other effect:

* the core is in reset, or in the first two ``clk`` edges after ``rst_n`` rises
  (the reset synchronizer), see Resets;
* no frame is open: after reset, after BIST, or before the first ``pix_sof``;
* the column is at or past the row width W, until the next ``pix_sol``;
* the row is past row 2047, until the next ``pix_sof``;
* BIST owns the SRAMs.

The row width W is the ring field ``ROW_WIDTH`` saturated to 1,280. W and the lane
enables are taken from the active configuration at the accepted ``pix_sof`` and
hold for the whole frame.

A row is short when the next ``pix_sol`` or ``pix_sof`` arrives before W pixels of
it were accepted. Between rows there may be any number of idle cycles. Two row
starts must be at least 16 cycles apart (start to start); closer rows are outside
the operating range, and their cells are unspecified.

Cells
~~~~~

Cell (m, n) covers rows 8m to 8m+7 and columns 8n to 8n+7. Only complete cells
produce results: a row of W pixels has floor(W/8) cells, and cells are sent for
cell row m only once its row 8m+7 is reached. A frame that ends inside a cell row
sends nothing for that cell row. A short row 8m+7 sends the cells that it completes
and no others. With W = 1,276, for example, each cell row gives 159 words, and with
W = 7 none.

Hypotheses and arithmetic
-------------------------

All arithmetic is exact in integers. Shifts of signed values are arithmetic
(floor).

Configuration of hypothesis h (ring fields, two's complement):

=========  ====  ========================  =================
Field      Bits  Unit                      Range
=========  ====  ========================  =================
``D0[h]``  16    2^-6 pixel                about ±512 pixels
``DR[h]``  16    2^-14 pixel per row       about ±2 per row
``DC[h]``  16    2^-18 pixel per column    about ±0.125
=========  ====  ========================  =================

Window base (ring fields): ``B0`` (8 bits unsigned, pixels) and ``BR`` (12 bits
signed, 2^-10 pixel per row).

For row r the window base is

    B = clamp((B0 * 2^10 + BR * r) >> 10, 0, 224)

For hypothesis h at row r and column c, the disparity in units of 2^-18 pixel is

    d = D0 * 2^12 + DR * r * 2^4 + DC * c

The start value D0 * 2^12 + DR * r * 2^4 is formed at each row start, and DC is
added for each accepted pixel. Rows of a frame are numbered without gaps, so the
product DR * r can be prepared while the previous row runs. The offset into the window is

    o = d - B * 2^18

clamped to [0, 31 * 2^18]. A clamp that changes o sets the cell's CLAMP flag. The
integer part is i = o >> 18 (0 to 31) and the fraction is f = (o >> 14) & 15 (the
top four fraction bits, truncated). When o is 31.0 exactly, f is 0.

The window for column c holds 32 right pixels, w[k] = R[max(c - B - k, 0)] for
k = 0 to 31, where R[x] is the right pixel of column x in the same row. Entries
with c - B - k < 0 are not genuine. The number of genuine entries is
v = clamp(c - B + 1, 0, 32). With p0 = w[i] and p1 = w[min(i + 1, 31)], the
interpolated right pixel is

    q = (p0 * (16 - f) + p1 * f + 8) >> 4

and the absolute difference is a = abs(L[c] - q), at most 1,023. If i >= v, or f > 0
and i + 1 >= v, the sample used a pixel left of column 0 and the cell's CLAMP flag
is set.

The SAD of hypothesis h for cell (m, n) is the sum of a over the cell's 64 pixels,
at most 64 * 1,023 = 65,472, which fits 16 bits exactly.

Configuration that applies
~~~~~~~~~~~~~~~~~~~~~~~~~~

Coefficients are taken from the active configuration once per row and hold for
the row. ``D0``, ``DC``, ``B0`` and ``BR`` are taken within three cycles after the
row's first pixel is accepted. The product DR * r is formed during the previous
row by a serial multiplier in each hypothesis datapath. Its runs repeat every 15
cycles while the lane's clock runs, that is while pixels are in flight and for 32
cycles after the last one. The ``DR`` of a row is the value sampled by the last
run that ended before the row's header. That is the value that was active 12 to 30
cycles before the row's first pixel, or, after a pause that stopped the lane's
clock, the value that was active when the clock stopped. For row 0 the product is
0 and needs no ``DR``. A copy within 30 cycles before a row start, within 30
cycles before the lane's clock stops or while it is stopped, or 3 cycles after a
row start, may therefore mix old and new coefficients in that row.
Lane enables and row width are taken at the frame start, and a copy within 3
cycles of a frame's ``pix_sof`` may mix them with the old window base, with UPD
unspecified for that frame. An update therefore applies cleanly from the next row
(coefficients) or the next frame (enables and width). Results that mix
configurations carry the UPD flag (see Result word).

Selection and refinement
~~~~~~~~~~~~~~~~~~~~~~~~

The enabled hypotheses are those of the lanes enabled for the frame. With no lane
enabled the block sends no result. S[h] is the SAD of hypothesis h.

1. The minimum h* is the enabled hypothesis with the least S. Ties go to the lower
   index.
2. If h* - 1 or h* + 1 is not an enabled hypothesis (the ends of the range, or a
   neighbour in a disabled lane), the END flag is set, POS = 16 * h* and CURV = 0.
3. Otherwise, with Sm = S[h* - 1], S0 = S[h*], Sp = S[h* + 1] and
   c2 = Sm + Sp - 2 * S0 (at least 1, because Sm > S0 and Sp >= S0),

       frac = floor((16 * (Sm - Sp) + c2) / (2 * c2))

   which lies in -8 to +8 (the parabola's vertex offset, rounded half up, in
   sixteenths), POS = 16 * h* + frac and CURV = c2.

POS is therefore one unsigned fixed-point position, in sixteenths of a hypothesis
step. A negative offset borrows from the index. For SADs 300, 100, 100 around h*,
frac is +8; for 101, 100, 300 it is -8.

Result word
-----------

=========  ======  ===========================================================
Bits       Name    Content
=========  ======  ===========================================================
63         SOF     1 for cell (0, 0) of a frame
62:55      CROW    cell row m (0 to 255)
54:47      CCOL    cell column n (0 to 159)
46:38      POS     16 * h* + frac (0 to 496)
37:22      MINSAD  S[h*]
21:5       CURV    c2, or 0 with END
4          SHORT   a row of this cell row was short (see below)
3          DROP    one or more words were dropped just before this one
2          UPD     an update landed before this cell completed (see below)
1          END     the minimum lies at an end of the enabled range
0          CLAMP   an enabled hypothesis clamped its offset or read left of column 0
=========  ======  ===========================================================

SHORT is set on every word of cell row m if any of rows 8m to 8m+6 was short. The
SAD, POS, CURV, END and CLAMP of a cell that a short row did not reach in full are
then unspecified; the other cells of the row are exact.

UPD is set on a word if an update was copied into the active configuration after
its frame's ``pix_sof`` was accepted and no later than the acceptance of the cell's
last pixel (row 8m+7, column 8n+7). Every later cell of the frame is flagged too,
because lane enables change only at the next ``pix_sof``. The copy happens between
2 and 6 ``clk`` cycles after the request reaches the core (see Register ring), so a
cell whose last pixel falls in that interval may carry either value.

The words of one frame leave in cell order (row by row, columns ascending).

Output FIFO
~~~~~~~~~~~

The egress unit holds an 8-word FIFO at the east edge. ``res_valid`` is high
whenever the FIFO holds a word, and the word moves when ``res_valid`` and
``res_ready`` are both high at a rising edge. While ``res_valid`` is high and
``res_ready`` is low, ``res_valid`` and ``res_data`` do not change.

A word that arrives while the FIFO is full is dropped. The drop sets the sticky
``OVERFLOW`` status bit and sets DROP in the next word that is written into the
FIFO. A word already offered at the port is never altered. A result and a pop in
the same cycle on a full FIFO keep the result (the pop frees its place first).

Latency
~~~~~~~

With ``res_ready`` held high, the result of a cell is offered at ``res_data`` at
most 24 cycles after the edge that sampled the cell's last pixel. The pipeline
below gives 20, counted to the edge at which the receiver can take the word, and
the word is offered from the edge before.

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
port register, flight to the window unit               2
delay-line address, access, capture, window shift      4
window bus flight to the lane capture registers        1
select, interpolate, difference, accumulate, cell sum  4
sum flight to the top                                  1
minimum over 32 with neighbours                        3
parabolic refinement                                   3
result flight and FIFO at the east edge                2
total                                                  20
=====================================================  ======

Throughput is one left pixel per cycle against 32 hypotheses (32 hypotheses per
cycle with four lanes enabled).

Register ring
-------------

The ring is a shift chain of N = 1,586 bits on ``ring_clk``, CH[N-1:0]. On each
rising edge of ``ring_clk`` with ``ring_en`` high, outside ring reset,

    CH <= {ring_in, CH[N-1:1]}

and ``ring_out`` is CH[0]. The host sends bit 0 of the image first. On each rising
edge with ``ring_en`` low, the status field CH[12:0] loads the current status; the
other bits hold. Configuration bits have no reset. A read-back therefore shifts N
bits out while shifting the same or a new image in, and the first 13 bits out are
the status captured at the last edge with ``ring_en`` low. A status change in
the core reaches the capture within 3 ``ring_clk`` edges.

Bit map
~~~~~~~

======================  =================  =================================================
Bits                    Field              Meaning
======================  =================  =================================================
0                       ``BIST_DONE``      status: BIST has finished since it last started
1                       ``BIST_BUSY``      status: BIST is running
10:2                    ``BIST_FAIL``      status: one bit per SRAM, see BIST
11                      ``OVERFLOW``       status: a result word was dropped (sticky)
12                      ``UPD_PENDING``    status: an update handshake is in progress
13                      ``BIST_START``     an update with this bit set starts BIST
14                      ``OVF_CLR``        an update with this bit set clears ``OVERFLOW``
18:15                   ``LANE_EN``        lane k enabled by bit k (at frame start)
29:19                   ``ROW_WIDTH``      row width W in pixels, saturated to 1,280
37:30                   ``B0``             window base at row 0, pixels
49:38                   ``BR``             window base slope, 2^-10 pixel per row, signed
50+48h+15:50+48h        ``D0[h]``          hypothesis h, h = 0 to 31
50+48h+31:50+48h+16     ``DR[h]``
50+48h+47:50+48h+32     ``DC[h]``
======================  =================  =================================================

The active configuration holds bits 15 to 1,585 of the last copy. ``rst_n`` sets
it to zero, so every lane is disabled and the block sends nothing until an update.

Update handshake
~~~~~~~~~~~~~~~~

A rising level of ``ring_upd`` (0 at one ``ring_clk`` edge and 1 at the next)
requests an update. The request runs as a four-phase request and acknowledge
handshake through two-flop synchronizers in each direction. The core copies the
whole chain into its active registers in one ``clk`` cycle, on the 2nd to 6th
rising ``clk`` edge after the request edge of ``ring_clk``. The acknowledge returns
through the same kind of synchronizer, so with the core out of reset the handshake is complete
and ``UPD_PENDING`` is low again within 6 ``ring_clk`` cycles of the request edge.
A request made while a handshake is still in progress is held and served on the
edge after that handshake completes, and that edge counts as its request edge for
the host rules below.

The copy must see a stationary chain. The host keeps ``ring_en`` low from the edge
that samples ``ring_upd`` high until 3 ``ring_clk`` edges after the later of that
edge and the rising of ``rst_n``. An update whose copy has not happened when
``rst_n`` falls is copied after the reset ends, within 14 ``clk`` cycles of the rise
of ``rst_n`` while the host rule still holds the chain. A copy that happened before
the reset is lost with the rest of the active configuration, so the host requests an
update after every core reset. A copy with ``BIST_START`` set starts BIST, and a
copy with ``OVF_CLR`` set clears ``OVERFLOW``. Both act only on the copy that
carries them, but stay in the chain, so the host clears them before the next
update.

BIST
----

BIST is started through the ring and runs a March C- test on all nine SRAMs in
parallel through their BIST ports, with solid backgrounds:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
It takes about 2,600 ``clk`` cycles, and ``BIST_DONE`` rises at most 3,000 ``clk``
cycles after the copy that starts it.

From its start BIST owns every SRAM. It forces every lane's root clock gate on,
drops pixels, holds each SRAM enable low for at least one cycle on either side of
each change of the SRAM's BIST enable (the datasheet forbids any access in those
cycles), runs the march, and returns the SRAMs. Pixels are dropped until the first
``pix_sof`` after BIST ends. A BIST started in mid-frame ends that frame; the SAD
words that it overwrote are rewritten by the first row of each cell row.

``BIST_FAIL`` bit 0 is the delay-line SRAM of the top, and bit 1 + 2k + j is SRAM j
of lane k. A bit is 1 when a read of that SRAM returned anything but the expected
background. The bits read 0 while BIST runs and take their final values one
``clk`` cycle before ``BIST_DONE`` rises. ``BIST_FAIL`` and ``BIST_DONE`` are cleared
when BIST starts and by ``rst_n``. A copy with ``BIST_START`` set while BIST runs
is ignored.

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers on their own clocks.

``rst_n`` alone clears the core: the pixel pipeline, the lanes' control state, the
select and refine pipelines, the FIFO (``res_valid`` falls asynchronously) and a
pending DROP, the BIST controller and its status, ``OVERFLOW``, and the active
configuration (all lanes disabled). It does not touch the chain or the update
handshake, whose synchronizers and acknowledge are cleared only by ``ring_rst_n``.
An update requested before or during the reset and not yet copied is therefore
copied after it, and a copy made before the reset is not repeated, as the register
ring section says. After ``rst_n`` rises, the inputs sampled on the first two ``clk`` edges are
ignored, and pixels are dropped until the first ``pix_sof`` sampled from the third
edge on. The minimum low time of ``rst_n`` is 4 ``clk`` cycles.

``ring_rst_n`` alone clears the ring side of the handshake, the ring-side
synchronizers and the status field. The chain's configuration bits and the core
are unaffected. While ``ring_rst_n`` is low, and on the first two ``ring_clk``
edges after it rises, ``ring_en`` and ``ring_upd`` are ignored. An update whose copy
has not happened when ``ring_rst_n`` falls may be copied or dropped, never copied
in part, and the host repeats it. The minimum low time of ``ring_rst_n`` is 2
``ring_clk`` cycles.

No port accepts a transfer while the logic behind it is in reset. With both resets
low together, each behaves as above.

Lane partition
--------------

Ports
~~~~~

``H`` stands for ``HYP_PER_LANE``. Every signal pin is on the lane's north edge.

=====================  ========  ===  ===================================================
Port                   Width     Dir  Function
=====================  ========  ===  ===================================================
``clk``                1         in   lane clock, from the top's root clock gate
``rst_n``              1         in   synchronized core reset
``test_mode``          1         in   forces the lane's clock gates on
``scan_en``            1         in   scan shift
``scan_in``            3         in   lane scan chains
``scan_out``           3         out  lane scan chains
``hdr_valid``          1         in   row header: a row starts
``hdr_row``            11        in   row index r
``hdr_base``           8         in   window base B of the row
``coef_d0``            16 H      in   active D0 of the lane's hypotheses, h = 0 lowest
``coef_dr``            16 H      in   active DR
``coef_dc``            16 H      in   active DC
``win_valid``          1         in   an accepted pixel reaches the lane
``win_sol``            1         in   the pixel is column 0 of its row
``win_left``           10        in   left pixel L[c]
``win_pix``            320       in   window, w[k] in bits 10k+9:10k
``win_count``          6         in   genuine entries v
``sum_valid``          1         out  the cell sums of one cell are offered
``sum_data``           16 H      out  S of the lane's hypotheses, h = 0 lowest
``sum_clamp``          1         out  CLAMP of the cell for this lane
``bist_en``            1         in   BIST enable of both lane SRAMs
``bist_men``           1         in   BIST memory enable
``bist_wen``           1         in   BIST write
``bist_ren``           1         in   BIST read
``bist_addr``          8         in   BIST address
``bist_data``          1         in   background bit, written or expected
``bist_clear``         1         in   clears ``bist_fail``
``bist_fail``          2         out  sticky miscompare of SRAM 0 and SRAM 1
=====================  ========  ===  ===================================================

Timing
~~~~~~

All lane inputs come from registers in the top's band and all lane outputs are
registered inside the lane, so every path that crosses the lane edge has one
register at each end. ``hdr_valid`` arrives at least 3 cycles before the
``win_valid`` with ``win_sol`` of the same row, at most once per row, after the
previous row's ``win_sol``, and at least 16 cycles after the previous
``hdr_valid``. The
lane samples ``coef_d0``, ``coef_dc``, ``hdr_row`` and ``hdr_base`` with
``hdr_valid``, and ``coef_dr`` by the multiplier's runs. ``sum_valid`` follows
the ``win_valid`` of the cell's last pixel by exactly ``LANE_LATENCY`` cycles (5). The
BIST inputs are registered once in the lane's collars; a read's data is compared
``BIST_LATENCY`` (3) cycles after the read command reaches the lane port.

SAD memory
~~~~~~~~~~

Each lane holds two single-port ``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs. Word n
(the cell column, 0 to 159) of SRAM 0 holds hypotheses 0 to 3 of the lane, 16 bits
each with hypothesis 0 in bits 15:0, and SRAM 1 holds hypotheses 4 to 7. With 9 or
10 hypotheses, hypotheses 8 and 9 sit in SRAM 0 and SRAM 1 at word 160 + n/4, slot
n mod 4, written under the bit mask.

For each completed 8-pixel row segment of cell column n the lane reads the word,
adds the segment's partial sums and writes it back. Row 8m writes without reading,
and row 8m+7 sends the sums to the top without writing. Each SRAM is accessed at
most four times in the eight cycles of one segment, so one port serves. Row
partials are cleared at each row start, so nothing of a short row leaks into the
next one.

Clocks and power
----------------

``clk`` enters at the north edge near the middle. The top's tree runs along the
band to a root clock gate above each lane's clock pin. A lane's gate is enabled by
its frame lane enable while pixels of the frame are in flight, held on for 32
cycles after the last accepted pixel to drain the pipeline and close its SRAM
accesses, and forced on by BIST and by ``test_mode``. An idle or disabled lane
therefore has no clock, and every SRAM enable is 0 while no pixel is in flight.
Fine clock gates on valid-qualified registers, the ring chain (gated by
``ring_en``) and the active registers (gated by the copy strobe) bring at least 92%
of all flip-flops behind a gate.

=======================  =========================================================
Clock                    Budget
=======================  =========================================================
``clk`` insertion        at most 4.6 ns at the slow corner: 2.0 ns from the port
                         to a lane's clock pin, 2.3 ns inside the lane, 0.3 ns margin
SRAM clock pins          about 0.8 ns ahead of their wrapper registers
``ring_clk``             balanced trunk the length of the band
=======================  =========================================================

The SRAMs' input hold times at the slow corner are 0.85 to 1.05 ns. Tapping their
clock pins early covers that hold without delay cells and gives the read path the
same 0.8 ns. Every SRAM output is registered with no logic in front of the
register, because the slow-corner clock-to-output is 5.2 ns of the 7.142 ns period.

Timing constraints
------------------

Targets hold at the slow corner (1.08 V, 125 C) with 5% OCV. Hold closes at the slow
and the fast corner. Uncertainty is 0.2 ns for setup and 0.05 ns for hold.

In ``func`` both clocks run at their functional periods and are asynchronous.
``test_mode`` and ``scan_en`` are 0 by case analysis. In ``capture`` and ``shift``
both clocks run at 50 ns, ``test_mode`` is 1, and ``scan_en`` is 0 and 1. The tester
holds ``rst_n`` and ``ring_rst_n`` high in both, and applies a reset only while both
clocks are stopped, so the reset bypasses carry no timed transition in the test modes.

Port budgets count from the mean clock arrival at the port registers:

============================  ==========  ==================================
Ports                         Mode        Budget
============================  ==========  ==================================
``pix_*``                     func        input delay 3.2 ns
``res_ready``                 func        input delay 3.6 ns
``res_valid``, ``res_data``   func        output delay 2.9 ns
``ring_*``                    func        25 ns against ``ring_clk``
every port                    test modes  20 ns in and out
============================  ==========  ==================================

Every input is driven by ``sg13g2_buf_4`` and every output loads 10 fF.

The lane's own port budgets follow from the rule above that every crossing of the
lane edge has a register at each end. Of the 7.142 ns period less 0.2 ns of
uncertainty, the top's register and its flight take up to 4.4 ns and the lane's
capture register gets 2.5 ns. Lane inputs have an input delay of 4.4 ns and
outputs an output delay of 4.4 ns, counted from the lane's mean clock arrival.

Floorplan
---------

The die is a 6:1 strip, about 6,500 x 1,090 um. The four lanes stand in one row
along the south side, in orientation R0, with 20 um channels between them. The
top's logic fills a band about 290 um tall along the north side.

Band height. The busiest cut of the band lies beside the window and select units
at the middle. About 680 wires cross it: one arm of the window bus (about 340),
two lanes' sums (2 x 137 = 274), and the pixel or result feed and the ring (about
60). Metal3 and Metal5 give about 3 usable tracks per um there, so the cut needs
at least 230 um. The band is 290 um, so that the repeaters and the window unit's
logic also fit, and no SRAM stands in that cut.

Lane size. The plan's lane of 1,445 x 650 um assumed 17,000 placed cells. The
first synthesis at 8 hypotheses gave 20,632 cells without ABC's buffers, and
365,400 um2 of cells once the flops are scan flops with their tie cells. The two
SRAMs take 186,400 um2. Placement, the clock tree and repair grow the cell area by
about 22% (447,100 um2 in the first routed lane), so the lane core is sized as
A = (1.22 x 365,400 + 186,400) / 0.52, about 1,215,700 um2, for 52% after routing.
Its height h then makes the top a 6:1 strip. With four lanes of width A/h in a
row, three channels of 20 um and the margins, the die is 4A/h + 117 um wide and
h + 316 um tall, which gives h of about 764 um and a lane of about 1,602 x 775 um.
The flow derives both from the synthesized area at every run.

Lane. The two SRAMs form a stack against the
south edge, SRAM 0 below in MX and SRAM 1 above it in R0, so that their pin edges
face each other across a channel of at least 50 um. The channel holds the SRAM
wrappers, the read-modify-write registers and the BIST collars. The window capture
registers line the north edge, and the hypothesis datapaths lie between them and
the SRAM stack, so the window bus never crosses an SRAM. Lane utilization is the
area of standard cells and SRAMs over the core area, 52% after routing.

Power grid. Lanes have Metal1 rails, Metal5 straps that also cross the SRAMs'
Metal4 supply pins, and TopMetal1 straps that are the lane's supply pins. The top
has the same grid in the band and TopMetal2 straps over the whole die, joined to
the lanes' TopMetal1 pins. The chip feeds five points per rail on TopMetal2 along
the horizontal centerline, at x = (2i + 1) W/10. The requirement of 2% static drop
at 1.25 times the sustained workload's power is 1.6% at that power. It is shared
as 1.0% inside a lane and 0.6% in the top.

Test
----

Every flip-flop is a scan flop on one clock per chain. The lane has 3 chains of its
own, declared as lane ports. The top has 16 chains, and chain n runs from
``scan_in[n]`` to ``scan_out[n]``. Twelve of them are a segment of the top's
``clk`` flops followed by a lane chain, with a lockup latch where the chain passes
from the top into the lane, and four hold the top's ``ring_clk`` flops. Each chain
holds at most 2,000 flops.

================================  =====================================================
Top chain                         Content
================================  =====================================================
3k + j, k = 0 to 3, j = 0 to 2    ``clk`` flops of the top, lockup latch, chain j of
                                  lane k
12 to 15                          ``ring_clk`` flops of the top
================================  =====================================================

``test_mode`` forces every clock gate on and bypasses the reset synchronizers. No
chain ends on a synchronizer's first stage. Each ``scan_out`` bit leaves through an
AND gate with ``test_mode``, added at the top's layout, so that it is 0 in
functional use. The flops at the chain ends have no reset, and without the gate
the outputs were unknown after reset until the chains were loaded.

RTL freeze
----------

The RTL is frozen at commit e9d211e, after the changes that placement asked for
(the lane's per-hypothesis valid and row-start registers, the serial multiplier's
runs, three scan chains a lane). A later functional change is made as an ECO with
its patch in eco/, so that make still rebuilds the frozen database.

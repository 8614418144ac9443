BOGDA-PSS interface
===================

``bogda_pss`` has three functional interfaces. A pixel port takes one left and one
right 10-bit pixel per ``clk`` cycle with frame and row starts and no backpressure.
A result port sends one 64-bit word per complete 8x8 cell with a valid and ready
handshake. A register ring on its own clock, ``ring_clk``, loads the configuration,
reads the status and starts memory BIST. This document gives what is seen at these
ports and in the ring, and the order of events wherever two requests meet on one
resource. The arithmetic behind each result field is given in the specification
(Hypotheses and arithmetic, Selection and refinement).

Ports
-----

Inputs are sampled on the rising edge of the clock given, and outputs change after
it. The reset value of an output is its value while the named reset is low.

==============  =====  ===  ============  ===========  ===========================================
Port            Width  Dir  Clock         Reset value  Function
==============  =====  ===  ============  ===========  ===========================================
``clk``         1      in                              core clock, 140 MHz (7.142 ns)
``rst_n``       1      in   ``clk``                    core reset, active low, asynchronous assert
``pix_valid``   1      in   ``clk``                    a pixel pair is offered
``pix_sof``     1      in   ``clk``                    first pixel of a frame
``pix_sol``     1      in   ``clk``                    first pixel of a row
``pix_left``    10     in   ``clk``                    left pixel L[c], unsigned
``pix_right``   10     in   ``clk``                    right pixel R[c], unsigned
``res_valid``   1      out  ``clk``       0            a result word is offered
``res_ready``   1      in   ``clk``                    the receiver takes the word
``res_data``    64     out  ``clk``       none         result word
``ring_clk``    1      in                              ring clock, 20 MHz (50 ns)
``ring_rst_n``  1      in   ``ring_clk``               ring reset, active low, asynchronous assert
``ring_en``     1      in   ``ring_clk``               shift the chain on this edge
``ring_upd``    1      in   ``ring_clk``               update request, rising level
``ring_in``     1      in   ``ring_clk``               chain input
``ring_out``    1      out  ``ring_clk``  0            chain bit 0
``test_mode``   1      in                              scan test mode, 0 in functional use
``scan_en``     1      in                              scan shift enable, 0 in functional use
``scan_in``     16     in   test clock                 scan chain inputs
``scan_out``    16     out  test clock    0            scan chain outputs, 0 while ``test_mode`` is 0
==============  =====  ===  ============  ===========  ===========================================

``clk`` and ``ring_clk`` are asynchronous to each other. ``res_valid``,
``res_data`` and ``ring_out`` depend only on registers, so no input reaches an
output in the same cycle. In the scan modes both clocks run at the test rate (see
the integration notes, Clocks).

Pixel input
-----------

Frames and rows
~~~~~~~~~~~~~~~

A pixel is offered in every ``clk`` cycle with ``pix_valid`` high, and
``pix_sof`` and ``pix_sol`` are read only in those cycles. A pixel that is not
dropped is accepted at the ``clk`` edge that samples it, and the timing below
counts from that edge. A pixel with
``pix_sof`` high starts a frame as its row 0, column 0, whatever ``pix_sol``
says. Every later pixel with ``pix_sol`` high starts the next row at column 0.
Every other accepted pixel is the next column of the current row, whatever the
gaps in ``pix_valid``. There is no end-of-frame marker, so a frame stays open
until the next ``pix_sof``, a core reset or a BIST start.

The row width W is ``ROW_WIDTH`` saturated to 1,280, and W and ``LANE_EN`` are taken
from the active configuration when the ``pix_sof`` pixel is accepted. They hold for
the whole frame.

Accept and drop rules
~~~~~~~~~~~~~~~~~~~~~

There is no backpressure. A pixel with ``pix_valid`` high is accepted unless one
of the following holds, in which case it is dropped with no other effect:

* ``rst_n`` is low, or the pixel is sampled on the first or second ``clk`` edge
  after ``rst_n`` rises;
* no frame is open (after a core reset, after a BIST start, or before the first
  ``pix_sof``) and the pixel has ``pix_sof`` low;
* BIST runs, from the copy that starts it to its end;
* its column is W or more, until the next ``pix_sol`` or ``pix_sof``;
* its row is 2,048 or more, until the next ``pix_sof``.

A ``pix_sof`` pixel that arrives while BIST runs is dropped and opens no frame.

A row is short when the next row or frame starts before W pixels of it were
accepted. Rows may be separated by any number of idle cycles, but two row starts
(the frame start counts as one) must be at least 16 ``clk`` cycles apart. Closer
row starts are outside the operating range and the words of their cell row are
unspecified.

Cells
~~~~~

Cell (m, n) covers rows 8m to 8m+7 and columns 8n to 8n+7 (m from 0 to 255, n
from 0 to floor(W/8) - 1). Its word is produced when its last pixel, row 8m+7
column 8n+7, is accepted. A cell that never receives that pixel produces no word,
so a frame that ends inside a cell row, a short row 8m+7 and the columns beyond
8 floor(W/8) produce none. With ``LANE_EN`` zero for the frame no word is produced
at all.

Each row takes ``D0``, ``DC``, ``B0`` and ``BR`` from the active configuration
when its first pixel is accepted, and ``DR`` as the specification's Configuration
that applies gives it. It holds them for the row. A copy close to those times may
apply to the row or not (see Requests that meet).

Result port
-----------

Result word
~~~~~~~~~~~

=========  ==========  ======================================================
Bits       Field       Content
=========  ==========  ======================================================
63         SOF         1 for cell (0, 0) of a frame
62:55      CROW        cell row m, 0 to 255
54:47      CCOL        cell column n, 0 to 159
46:38      POS         16 h* + frac, 0 to 496, in sixteenths of a hypothesis
37:22      MINSAD      SAD of h*
21:5       CURV        c2, or 0 with END
4          SHORT       one of rows 8m to 8m+6 was short
3          DROP        one or more words were dropped just before this one
2          UPD         an update was copied during the frame up to this cell
1          END         h* - 1 or h* + 1 is not an enabled hypothesis
0          CLAMP       an enabled hypothesis clamped its offset or read left of
                       column 0 in this cell
=========  ==========  ======================================================

The words of a frame leave in cell order, row by row with columns ascending.

SHORT is set on every word of cell row m when any of rows 8m to 8m+6 was short.
POS, MINSAD, CURV, END and CLAMP of a cell that a short row did not cover in full
are unspecified, and the other cells of that cell row are exact.

UPD is set when a copy into the active configuration happened after the frame's
``pix_sof`` was accepted and no later than the acceptance of the cell's last pixel.
It is set on every later word of the frame too. Since the copy lands on the 2nd
to 6th rising ``clk`` edge after the request edge (see Update handshake), a cell
whose last pixel is accepted on one of those edges may carry either value of UPD.

Handshake
~~~~~~~~~

``res_valid`` is high whenever the output FIFO (8 words) holds a word, and
``res_data`` shows the oldest one. The word is taken at a rising ``clk`` edge with
``res_valid`` and ``res_ready`` both high. While ``res_valid`` is high and
``res_ready`` low, ``res_valid`` and ``res_data`` hold their values. ``res_ready``
may be high while ``res_valid`` is low, which has no effect, and ``res_data`` is
not meaningful while ``res_valid`` is low.

With ``res_ready`` held high, a cell's word is offered at most 24 cycles after
the edge that accepted the cell's last pixel. The pipeline offers it from the
19th edge after that edge, so the receiver can take it at the 20th.

A word that arrives at a full FIFO is dropped. The drop sets ``OVERFLOW`` in the
status and DROP in the next word written into the FIFO. Several drops in a row
mark one word. The word already offered at the port is never altered.

Register ring
-------------

Shift and capture
~~~~~~~~~~~~~~~~~

The ring is a chain of N = 1,586 bits, CH[N-1:0], clocked by ``ring_clk``. On each
rising edge outside ring reset:

* with ``ring_en`` high the chain shifts, CH <= {``ring_in``, CH[N-1:1]};
* with ``ring_en`` low, CH[12:0] loads the current status and CH[N-1:13] holds.

``ring_out`` is CH[0]. An image is sent bit 0 first, with ``ring_en`` high for N
edges, and after the N-th edge CH[i] is the i-th bit sent. A read-back shifts N
bits out while the same or a new image is shifted in. The first 13 bits out are
the status captured at the last edge with ``ring_en`` low, and the remaining bits
are the image loaded before. The host drives ``ring_en``, ``ring_upd`` and
``ring_in`` from the falling edge of ``ring_clk`` and samples ``ring_out`` at the
rising edge (see the integration notes, Port budgets).

The status bits that come from the core (all but ``UPD_PENDING``) cross to
``ring_clk`` through two-flop synchronizers, so a capture shows the core status of
2 to 3 ``ring_clk`` edges earlier. ``ring_rst_n`` clears the status field and
these synchronizers, so the status reads 0 until the capture on the fifth edge
after ``ring_rst_n`` rises, which is the first to show the core status again.

Bit map
~~~~~~~

Chain bits 13 to 1,585 have no reset and hold whatever was shifted in. Bits 0 to
12 are status, which ``ring_rst_n`` clears. The active configuration is a copy of
bits 15 to 1,585 in the core, and bits 13 and 14 act once on the copy that carries
them. ``rst_n`` clears the active configuration, so after a core reset every lane
is disabled and W is 0 until the next update. Hypothesis h (0 to 31) has its
fields at base b = 50 + 48h.

==============  =================  ====  ===============================  =========================
Bits            Field              Type  Meaning                          Takes effect
==============  =================  ====  ===============================  =========================
0               ``BIST_DONE``      st    BIST has finished since it last  captured
                                         started
1               ``BIST_BUSY``      st    BIST is running                  captured
10:2            ``BIST_FAIL``      st    one bit per SRAM, see BIST       captured
11              ``OVERFLOW``       st    a result word was dropped,       captured
                                         sticky
12              ``UPD_PENDING``    st    an update handshake is in        captured
                                         progress
13              ``BIST_START``     cmd   start BIST                       at the copy
14              ``OVF_CLR``        cmd   clear ``OVERFLOW``               at the copy
18:15           ``LANE_EN``        cfg   lane k enabled by bit k          next ``pix_sof``
29:19           ``ROW_WIDTH``      cfg   row width in pixels, unsigned,   next ``pix_sof``
                                         saturated to 1,280
37:30           ``B0``             cfg   window base at row 0, pixels,    next row start
                                         unsigned
49:38           ``BR``             cfg   window base slope, 2^-10 pixel   next row start
                                         per row, signed
b+15:b          ``D0[h]``          cfg   2^-6 pixel, signed               next row start
b+31:b+16       ``DR[h]``          cfg   2^-14 pixel per row, signed      next row start
b+47:b+32       ``DC[h]``          cfg   2^-18 pixel per column, signed   next row start
==============  =================  ====  ===============================  =========================

Type st is status (reads the core, written value ignored), cmd a command that acts
on every copy in which it is 1, and cfg configuration. ``BIST_START`` and
``OVF_CLR`` stay in the chain after a copy, so the host clears them before the next
update.

Update handshake
~~~~~~~~~~~~~~~~

An update is requested at the request edge, a rising ``ring_clk`` edge that
samples ``ring_upd`` high after an edge that sampled it low. The request crosses
to ``clk`` and its acknowledge crosses back, each through a two-flop synchronizer
(four-phase handshake). The core copies chain bits 13 to 1,585 in one ``clk``
cycle, on the 2nd to 6th rising ``clk`` edge after the request edge. With the
core out of reset, the acknowledge reaches the ring side on the second edge after
the request edge,
the request is withdrawn on the third, and the handshake is complete after the
fifth. ``UPD_PENDING`` is captured as 1 on the first to the fifth edge after the
request edge and as 0 from the sixth. A request made while a handshake is in
progress is held and served on the edge after that handshake completes, which
then counts as its request edge. A held request keeps ``UPD_PENDING`` at 1 until
the sixth edge after the edge that serves it. Further requests in that time merge
with the held one.

The copy must see a stationary chain, so the host keeps to these rules:

* ``ring_en`` is low at the request edge and on every edge up to 3 edges after the
  later of the request edge and the rise of ``rst_n``;
* ``ring_upd`` is low at the edge before each request edge, and low while
  ``ring_rst_n`` is low, since the first edge sampled after a ring reset counts as
  following a low one;
* ``BIST_START`` and ``OVF_CLR`` are 1 in the chain only for the update that is
  meant to use them.

A copy that meets a moving chain takes an unspecified mix of old and new bits.
Nothing detects it.

BIST
----

BIST starts on a copy with ``BIST_START`` set. It runs a March C- test on all nine
SRAMs at once through their BIST ports and takes about 2,600 ``clk`` cycles (see
the specification, BIST). From its start it clocks every lane whatever ``LANE_EN``
says and drops every pixel sampled on the copy's edge or later, and the open
frame ends. It takes the SRAMs 40 cycles later, once the pipelines have drained,
so every cell whose last pixel was accepted before the copy's edge is completed
and its word is sent. When BIST ends no frame is open, and pixels are accepted again from the first
``pix_sof``.

=========  ==========================  ============================================
Bit        Status                      Set, cleared
=========  ==========================  ============================================
0          ``BIST_DONE``               set at the end, cleared at a start and by
                                       ``rst_n``
1          ``BIST_BUSY``               high from the start to the end, cleared by
                                       ``rst_n``
2          ``BIST_FAIL[0]``            delay-line SRAM of the top
3 + 2k+j   ``BIST_FAIL[1+2k+j]``       SRAM j of lane k
=========  ==========================  ============================================

A ``BIST_FAIL`` bit is 1 when a read of its SRAM returned anything but the
expected background. ``BIST_FAIL`` is cleared at a start and by ``rst_n``, reads 0
while BIST runs, and is loaded at the end one ``clk`` cycle before ``BIST_DONE``
rises, so a status read that shows ``BIST_DONE`` at 1 shows the final
``BIST_FAIL``.

Resets
------

Both resets assert asynchronously and are released through two-flop synchronizers
on their own clocks. Each must be held low for its minimum time with its clock
running.

=================  ================  ===========================================  ===========================================
Reset              Minimum low time  Clears                                       Leaves
=================  ================  ===========================================  ===========================================
``rst_n``          4 ``clk`` cycles  pixel pipeline, lane control, select and     the ring chain, both sides of the
                                     refine pipelines, output FIFO, pending       update handshake, the status field
                                     DROP, BIST controller and its status,
                                     ``OVERFLOW``, active configuration
``ring_rst_n``     2 ``ring_clk``    ring side of the handshake, ring-side        the chain's bits 13 to 1,585, the core
                   cycles            synchronizers, status field
=================  ================  ===========================================  ===========================================

Core reset
~~~~~~~~~~

``res_valid`` falls as ``rst_n`` falls. A word is transferred only at an edge
that sees ``res_valid`` and ``res_ready`` high, so a word offered when ``rst_n``
falls is lost, as are the words in the FIFO, the cells in the pipelines and the
open frame. The SRAM contents are left as they are and are not used again before
they are rewritten. After ``rst_n`` rises the inputs sampled on the first two
``clk`` edges are ignored. The first pixel accepted is a ``pix_sof`` sampled on
the third edge or later, and the first word after the reset has SOF set. A BIST
in progress is abandoned, with ``BIST_BUSY`` and ``BIST_DONE`` low, and must be
started again.

An update whose copy has not happened when ``rst_n`` falls is copied after the
reset ends. An update copied earlier is lost with the rest of the active
configuration, so the host requests an update after every core reset. The chain still holds the image, which needs no reload.

Ring reset
~~~~~~~~~~

While ``ring_rst_n`` is low, and on the first two ``ring_clk`` edges after it
rises, ``ring_en`` and ``ring_upd`` are ignored and the chain does not shift. A
shift in progress therefore stops with the chain partly loaded, and the host
reloads the whole image. An update whose copy has not happened when
``ring_rst_n`` falls is either copied in full or not at all, and the host repeats
it. The core, the active configuration and the pixel and result traffic are not
affected.

Both resets
~~~~~~~~~~~

With both resets low together each acts as above, in any order of assertion and
release. After both have risen, the first pixel is a ``pix_sof`` sampled on the
third ``clk`` edge or later and the first ring shift or request is sampled on the
third ``ring_clk`` edge or later. Since the active configuration is 0, no word is
produced until an update has been copied.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - SAD store word (n) of a lane
     - read of row r and write of row r - 1 for the same cell column
     - The write is issued when row r - 1's pixel 8n+7 is in the lane's fourth
       stage and the read when row r's pixel 8n+5 is in its second stage, at
       least 4 cycles later. The read returns the written word. No bypass is
       needed.
   * - SAD store, one SRAM
     - read of segment n and write of segment n - 1 in the same row
     - Different words. With pixels back to back the SRAM sees, per segment,
       the extra-word read, the main read, the main write and the extra-word
       write, each in its own cycle of the eight. Gaps in ``pix_valid`` only
       spread them.
   * - SAD store word (n)
     - row 8m (first row of the cell row)
     - Written without a read. The stored value is ignored and all four slots
       are overwritten.
   * - SAD store word (n)
     - row 8m+7 (last row)
     - Read, added and sent to the top, not written back. The word keeps the sum
       of rows 8m to 8m+6 until row 8(m+1) overwrites it.
   * - SAD store word (n)
     - a short row that accepts column 8n+5 but not 8n+7
     - Read, not written back. The cell row's word carries SHORT.
   * - Extra SAD words (``HYP_PER_LANE`` 9 or 10)
     - write of slot n mod 4 and read of slot n+1 mod 4 of word 160 + n/4
     - The write goes under the bit mask of its slot and precedes the read by at
       least 2 cycles.
   * - Delay-line SRAM, write and read port
     - write of column c and read of the window pixel in the same cycle
     - See the paragraph below the table.
   * - Output FIFO, full
     - a new word and a pop in the same cycle
     - The pop frees its place first and the new word is kept.
   * - Output FIFO, full
     - a new word without a pop
     - The new word is dropped, ``OVERFLOW`` is set and the next word written
       carries DROP.
   * - ``OVERFLOW``
     - a drop and a copy with ``OVF_CLR`` in the same cycle
     - The drop wins and ``OVERFLOW`` stays set.
   * - Active configuration
     - a copy and the start of a row or frame
     - A copy that lands from 2 cycles before to 3 cycles after the edge that
       accepts a row's first pixel may or may not apply to that row, so the order
       is free. A copy up to 30 cycles before the row's first pixel, or from 30
       cycles before a pause stops the lanes' clocks until the row after that
       pause, may leave the old ``DR`` in the row. The row's cells carry UPD
       whenever the copy lands after the edge that accepted the frame's
       ``pix_sof``.
   * - Ring chain
     - an update and shifting
     - Forbidden by the host rules. The copy takes an unspecified mix of bits.
   * - Ring chain
     - an update and ``rst_n``
     - Copied after the core reset ends, or lost if copied before it, see Core
       reset.
   * - Ring chain
     - an update and ``ring_rst_n``
     - Copied in full or not at all, see Ring reset.
   * - SRAMs
     - BIST and pixel traffic
     - BIST wins from the copy that starts it. The open frame ends and pixels are
       dropped until the first ``pix_sof`` after BIST ends.
   * - BIST controller
     - a copy with ``BIST_START`` while BIST runs
     - The running BIST continues and the start is ignored. The rest of the copy
       takes effect as usual.
   * - BIST controller
     - an update while BIST runs
     - The configuration is copied. With no frame open it applies from the first
       frame after BIST.

The delay-line SRAM (two-port, 256x16) is written at address c mod 256 with the
right pixel of every accepted column c. In the same cycle its read port reads the
newest window pixel of that column, R[c - B], at address (c - B) mod 256, or
address 0 (the row's column 0) when c is less than B. The read returns the pixel
of the current row, written at least B cycles earlier and not yet overwritten
because B is at most 224. Both ports are used in one cycle only for one pixel, and
their addresses differ whenever the read is issued. For column 0, and for every
column of a row with B = 0, the read address would equal the write address, so
the read is not issued and the window takes the written pixel from its pipeline
register instead. The macro has no conflict handling of its own, and the design
never presents one address to both ports in one cycle.

Lane partition
--------------

``pss_lane`` is hardened once and placed four times by the top, which drives
every lane input from a register in its band and registers every lane output.
``H`` stands for ``HYP_PER_LANE`` (8), and every signal pin is on the lane's north
edge. The functions are those of the specification (Lane partition, Ports).

=================================================  ========  ===  ===========
Ports                                              Width     Dir  Reset value
=================================================  ========  ===  ===========
``clk``, ``rst_n``, ``test_mode``, ``scan_en``     1         in
``scan_in``                                        3         in
``scan_out``                                       3         out  none
``hdr_valid``                                      1         in
``hdr_row``, ``hdr_base``                          11, 8     in
``coef_d0``, ``coef_dr``, ``coef_dc``              16 H      in
``win_valid``, ``win_sol``                         1         in
``win_left``, ``win_pix``, ``win_count``           10, 320,  in
                                                   6
``sum_valid``, ``sum_clamp``                       1         out  0
``sum_data``                                       16 H      out  0
``bist_en``, ``bist_men``, ``bist_wen``,           1         in
``bist_ren``, ``bist_data``, ``bist_clear``
``bist_addr``                                      8         in
``bist_fail``                                      2         out  0
=================================================  ========  ===  ===========

``clk`` is the lane's own branch from its root clock gate in the top, and
``rst_n`` the core reset after the top's synchronizer. Timing is in cycles of that
clock:

* ``hdr_valid`` comes once per row, after the cycle of the previous row's
  ``win_sol`` and at least 3 cycles before the ``win_valid`` with ``win_sol`` of
  its own row. ``coef_d0``, ``coef_dc``, ``hdr_row`` and ``hdr_base`` are
  sampled with it, and ``coef_dr`` by the multiplier's runs.
* ``win_*`` is sampled in every cycle with ``win_valid`` high. Two ``win_sol``
  are at least 16 cycles apart.
* ``sum_valid`` is high for one cycle exactly 5 cycles (``LANE_LATENCY``) after
  the ``win_valid`` of the cell's last pixel, with ``sum_data`` and ``sum_clamp``.
* The BIST inputs are registered once in the lane. A read's data is compared 3
  cycles (``BIST_LATENCY``) after the read command is at the lane port, and
  ``bist_fail`` follows one cycle later. ``bist_fail`` is high from the third
  rising edge after the edge that samples the read command. ``bist_en`` reaches
  the SRAM one cycle after the lane port, and the top keeps the lane's functional
  accesses idle for a cycle on either side of it.
* Lane inputs have an input delay of 4.4 ns and lane outputs an output delay of
  4.4 ns, counted from the lane's mean clock arrival.

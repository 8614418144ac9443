BOGDA-PSS verification
======================

The block is verified at its ports against a bit-exact reference model written
from the specification. The model (model/pss_model.py) takes a run's stimulus,
cycle by cycle, and the times at which ring updates can land, and gives the result
words that the block must send, with a mask over the fields that the
specification leaves open, and the status that each ring read-back must show. The
case generator (model/gen_cases.py) builds every testbench run, calls the model
and writes the run's files to tests/cases/NAME. The self-checking testbench
(tb/bogda_pss_tb.sv) plays one folder against ``bogda_pss`` per run
(``+test=NAME``). The lane is verified where it stands, inside the top, and
alone at ``HYP_PER_LANE`` = 10 by a testbench of its own (see Lane testbench).

The cases are regenerated with ``python3 model/gen_cases.py`` and are committed
with the generator. Every run uses a fixed seed, so regeneration gives the same
files. The model's arithmetic has its own unit tests on hand-worked cases,
``python3 -m pytest -q model``.

Runs
----

Every run starts with ``rst_n`` low for 10 cycles and ``ring_rst_n`` low for 4
``ring_clk`` cycles, then loads a chain image and copies it with an update, since
the active configuration is zero after a core reset. A full load takes 1,586
``ring_clk`` edges, about 11,100 ``clk`` cycles, and most runs need two or more.

============  ========  ===========================================  ==============================================
Run           Cycles    Drives                                       Checks
============  ========  ===========================================  ==============================================
workload      42,027    four lanes, W = 1,280, 24 rows back to back  480 words bit-exact, ``FIGURE hyp_per_cycle``
                        without blanking, ``res_ready`` high, a      and ``FIGURE max_latency_cycles``
                        textured plane matched near hypothesis 16
idle          25,416    lanes enabled, clocks running, no pixels     no word, status all zero
                        for 3,000 cycles, then a status read
partial       31,787    lanes 0 and 1 only, 16 rows of 1,280, the    320 words, END where the minimum reaches
                        match moving across hypothesis 15            hypothesis 15
bist          69,248    BIST with every lane disabled, no pixels     ``BIST_DONE`` after each BIST, ``BIST_FAIL``
                        and a read fault in every lane SRAM, then    of the eight lane SRAMs after the first and
                        BIST started by a copy in row 10 of a frame  the third and none after the second, the
                        without the fault, rows going on without     frame cut by BIST ends, rows without
                        ``pix_sof``, then a clean frame, then BIST   ``pix_sof`` are dropped, the next frame is
                        under a stuck-at-0 bit in every lane SRAM    bit-exact
ring          48,631    load, read-back, an update in mid-row 10 of  read-back of every image, UPD from the copy
                        a frame changing coefficients (``DR``        to the end of the frame, new coefficients from
                        included), lane enables and width together,  row 11, new enables and width from the next
                        row 10 with one pixel in three, a stall      frame, DROP, ``OVERFLOW`` set and cleared
                        that drops one word, then ``OVF_CLR``
reset_core    20,580    ``rst_n`` low for 4 cycles in the last row   words in flight optional, ``pix_sof`` on the
                        of a cell row, ``pix_sof`` on the first      first edge after the reset dropped, no word
                        edge after it, a frame with no update, an    until an update, an update requested during
                        update, a second reset during a request      the reset copied after it
reset_ring    91,238    ``ring_rst_n`` for 2 ``ring_clk`` cycles in  words of the copy made before the ring reset,
                        mid-shift and in mid-handshake, a fresh      words after a fresh update, read-back of the
                        load and update, then 105 entries with       reloaded image and status, a short frame
                        ``ring_rst_n`` falling 1 ns after each       across each entry's ring reset sends the
                        ``clk`` edge of an update handshake, 39 for  copied configuration whole or nothing and
                        a lone request and 66 for a held one, each   no UPD, the frame after a fresh update is
                        followed by two short frames around a fresh  exact
                        update
reset_sweep   51,844    60 entries: ``rst_n``, both resets, and      a short frame after each entry sends the
                        ``ring_rst_n`` alone at minimum length,      copied configuration whole or nothing, the
                        started from 1 ``clk`` cycle before to 25    frame after a fresh update is exact, the host
                        after an update request, each followed by    rule holds, final status and read-back, and in
                        two short frames around a fresh update,      the last 7 entries the update requested during
                        then 7 entries in which ``rst_n`` falls      the core reset is copied within 14 cycles of
                        after a copy while its handshake waits for   the rise of ``rst_n``, so the frame whose
                        the withdrawal, ``ring_rst_n`` falls for 2   ``pix_sof`` is sampled on the 17th edge after
                        ``ring_clk`` cycles inside the core reset,   the rise is exact
                        an update is requested on the first edge
                        that the ring reset lets through, and
                        ``rst_n`` rises in each ``clk`` cycle of a
                        ``ring_clk`` period
backpressure  28,643    ``res_ready`` low over the last row of cell  8 words kept, the rest dropped, DROP on the
                        row 1, then high one cycle in 13 over the    next word written, ``res_data`` stable while
                        last row of cell row 2                       stalled, ``OVERFLOW`` in the status
edges         74,017    six frames: ``ROW_WIDTH`` 2,047 with         width saturation, cells of 8k+1 and 8k+7
                        lines of 1,290 and base 224; W = 41 with     widths, SHORT, base 0 and 224, offset clamps
                        base 0, lines of 48 and short rows; W =      at both ends, reads left of column 0,
                        207 with the base moving per row, gaps,      fractions +8, -8, +1/2 and -1/2, ties and
                        blanking and a frame start without           both ends of the range, CLAMP clear where
                        ``pix_sol``; W = 272 with base 0 and every   every row starts at offset 0 and where an
                        row starting at offset 0; W = 960 with       offset is 31.0 exactly, CLAMP kept from the
                        lane 0 only and the base stepping from 0     first row of a cell row alone, CLAMP kept
                        to 1 at row 9; W = 64 with lane 1 only,      from the first three pixels of a row
                        every hypothesis at offset 0 but             segment alone
                        hypothesis 14 at 3.0
random        26,987    two random configurations and scenes, gaps   bit-exact words of both frames
                        in ``pix_valid`` with junk data, blanking,
                        short stalls of ``res_ready``
upd_window    12,899    nine frames of W = 16 and 8 rows, each with  UPD of cell (0, 0) 0 before the copy window
                        an update of the same image requested while  and 1 after it, masked inside it, UPD of
                        row 7 waits after its 7th pixel, and the     cell (0, 1) set, every word bit-exact
                        8th pixel accepted on the edge before the
                        request edge or on the 1st to 8th ``clk``
                        edge after it
============  ========  ===========================================  ==============================================

All runs together take 523,317 ``clk`` cycles. Every run also checks the lane SRAMs
in the cycles that its case marks idle (see Lane SRAM model).

Case files
----------

Each run has a folder tests/cases/NAME with the files below, all read by
``$readmemh``, and a README.txt that says they are generated.

=================  ==============================================================
File               Content
=================  ==============================================================
config.hex         one chain image per line, 400 hex digits (bit i is CH[i],
                   bits 1,586 to 1,599 zero), line index is the image number
stim.hex           one 32-bit word per ``clk`` cycle k, sampled at rising edge k:
                   [9:0] ``pix_right``, [19:10] ``pix_left``, [20] ``pix_sol``,
                   [21] ``pix_sof``, [22] ``pix_valid``, [23] ``res_ready``,
                   [24] ``rst_n``, [25] every lane idle, [26] lane SRAM read
                   fault, [27] lane SRAM stuck-at-0 fault, [31:28] zero; the
                   file length is the run length
ring.hex           ring events in time order, 20 hex digits each: cycle[31:0],
                   action[7:0], image[7:0], status value[15:0], status mask[15:0]
expect.hex         expected words in order, 48 hex digits each: flags[31:0],
                   last pixel cycle[31:0], mask[63:0], word[63:0]
meta.hex           [0] run length, [1] enabled hypotheses, [2] first and [3] last
                   pixel cycle of the measured stream, [4] flags
=================  ==============================================================

Ring actions are timed from the first ``ring_clk`` rising edge after ``clk`` edge
``cycle``:

=======  ===========  ====================================================================
Action   Name         Effect
=======  ===========  ====================================================================
1        LOAD         ``ring_en`` high for exactly 1,586 edges while the image is shifted in
2        UPDATE       ``ring_upd`` high from just after that edge for ``image`` ``ring_clk``
                      cycles (1 or 2), so the next edge is the request edge
3        READ         status captured with ``ring_en`` low, then 1,586 bits shifted out
                      while image ``image`` is shifted in, status bits 12:0 checked under
                      the mask and bits 13 to 1,585 against the image loaded before
4        RING_RESET   ``ring_rst_n`` low from the next falling edge for ``image`` cycles, or
                      from 1 ns after ``clk`` edge ``cycle`` when bit 0 of the status value
                      is set, in which case it still rises at the same falling edge
=======  ===========  ====================================================================

A received word matches an expected one when (received & mask) equals (word &
mask). Flag bit 0 marks a word that may be missing, and bit 1 a word that is left
out of the latency figure. Meta flag bit 0 asks for the figures and bit 1 allows
drops, in which case a missing word must be followed by a word with DROP set.

The testbench runs ``clk`` with rising edge k at 10 ns + k times the period
(7.142 ns) and ``ring_clk`` with rising edges at 5 ns + j times 50 ns. Inputs change
1 ns after the ``clk`` edge before the one that samples them, and ring inputs at
the falling edge. The generator computes every ring edge from these phases, so a
case holds only for the 7.142 ns period.

Lane SRAM model
---------------

Sign-off simulates the lane SRAMs with tb/sram_1p_256x64_model.sv, which both
sign-off configurations name as the model of ``RM_IHPSG13_1P_256x64_c2_bm_bist``.
The command therefore uses it in the bench, mutant and gate-level runs at both
levels, also where the lane is a netlist with flattened instance names. The
model wraps the kit's behavioural core, read from the PDK, and adds a read fault
and an idle check. The testbench drives both through the variables of its package
``pss_bench_pkg``, which it sets from stimulus bits 25 and 26 in every cycle, so
nothing reaches inside the design.

In a cycle with bit 25 set, no lane SRAM may see a clock edge or have ``A_MEN``,
``A_BIST_MEN`` or ``A_BIST_EN`` high. This is the rule of the specification that an
idle lane has no clock and that every SRAM enable is 0 while no pixel is in
flight. The generator marks a cycle idle when no ``pix_valid`` is high from 48
cycles before it to 2 cycles after it, when it lies outside every BIST (from 2
cycles before the copy window to 48 cycles after the latest end, 3,000 cycles
after the copy), and when it is at least 96 cycles after the first reset ends.
The 48 cycles cover the 7 cycles that a pixel takes to the lane capture registers
and the 32 cycles of clock hold, with margin. The 96 cycles at the start cover a
hold counter that misses its reset from a random start (at most 63 cycles).

The enables of an SRAM are judged only from its first clock edge after the first
reset. From a random start, a lane whose reset synchronizer powers up low sees no
reset edge in simulation and keeps its power-up command registers until its
clock runs. A lane that no pixel or BIST clocks in a run (lanes 2 and 3 in
partial, every lane in idle) is therefore checked in that run for clock edges
only. Eleven runs hold idle cycles after pixel traffic, from one stretch in
workload, partial, backpressure and upd_window to 212 in reset_ring.

While bit 26 is set, every read of word 0x5A returns bit 37 inverted, at the
functional and at the BIST port. The bist run sets it over its first BIST alone,
so all eight lane SRAMs fail that march and the second BIST must clear their
``BIST_FAIL`` bits. While bit 27 is set, bit 37 of word 0x5A reads 0 whatever
was written, as a cell stuck at 0. Only a read that expects a 1 finds it, so the
third BIST of the bist run, under this fault, fails only if the march writes and
reads the ones background of March C- at that word. A march that never reads a 1
passes the first two BISTs and not the third. An example is the element counter
counting down, which runs up(w0), then up(r0,w0) twice and up(r0). The
reference model expects the eight lane bits (``BIST_FAIL`` = 0x1FE) after a march
that runs wholly under either fault and none after one that runs without one. It
masks them while a failing march may still be running.

The model sets a flag of the package at the start of the run. The project's flat
netlist simulations (checks/bist_flat.sh and checks/power.sh) build the bench with
the kit's SRAM models, which set no flag and place no fault, so there the bench
expects every lane ``BIST_FAIL`` bit at 0 and checks no idle cycle. The
delay-line SRAM keeps the kit's model everywhere, so it is neither faulted nor
checked while idle.

Lane testbench
--------------

The chip's lanes hold 8 hypotheses, so the top's runs never use the extra words
of the SAD SRAMs that hold hypotheses 8 and 9 of a larger lane (word 160 + n/4,
slot n mod 4, written under the bit mask). The lane testbench (tb/pss_lane_tb.sv)
tests ``pss_lane`` alone at ``HYP_PER_LANE`` = 10 with the kit's SRAM models.
tb/lane_bench.sh builds it with Verilator and runs the case tests/cases/lane_h10,
and ``make ci`` runs it as the step ci-lane-bench. The case is generated by
``python3 model/gen_lane_cases.py`` from the reference model's per-pixel
differences and flags, with a fixed seed.

=====  ============================================================================
Frame  Stimulus
=====  ============================================================================
A      24 rows of 128 pixels (3 by 16 cells, extra words 160 to 163), no gaps
B      16 rows of 100 pixels (2 by 12 cells and a 4-pixel tail), 495 gaps of 1 to 4
       cycles in ``win_valid``
=====  ============================================================================

Each frame has its own coefficients, which change 51 cycles after the last pixel
of frame A and 59 cycles before the first header of frame B. The window base
changes from row to row. Headers lead their rows by 3 to 20 cycles, and 28 of the
40 headers arrive while the previous row is still delivering pixels. Outside their
strobes, ``hdr_row``, ``hdr_base`` and the window bus carry random values. In each
cell the sums of hypotheses 8 and 9 differ from each other and from those of
hypotheses 0 to 7. Of the 72 cells, 31 carry CLAMP, 20 of them from hypotheses 8
and 9 alone. The run takes 5,763 cycles.

Cycle k ends at ``clk`` edge k (10 ns + k x 7.142 ns). The inputs of cycle k
change 1 ns after edge k - 1, and the outputs are read 0.2 ns before edge k. The
testbench checks that:

* ``sum_valid`` is high 5 cycles (``LANE_LATENCY``) after the ``win_valid`` of
  each cell's last pixel, and in no other cycle,
* ``sum_data`` and ``sum_clamp`` equal the model's sums and CLAMP of that cell,
* ``bist_fail`` stays 0.

It also checks the case against the header rules of the lane port.
tests/cases/checks/lane_bench_extract_phase.sh reads the extra word in the wrong
rows of a cell (the extract condition of the SAD store taken in phase 0 and not
in phase 1), in a copy of the RTL, and requires the testbench to fail on a sum.
It fails on all 72 cells.

The lane testbench does not cover the sizes 6, 7 and 9, the BIST and scan ports
and ``test_mode``, which it holds at 0, or resets in mid-traffic. It also leaves
out window bases above 2, rows past 23 and an offset of exactly 31.0. The lane's
clock runs throughout, so the ``DR`` taken after a stopped clock is not tested.
The testbench also looks for unknown values on the lane's outputs after reset,
but Verilator simulates two states, so that check cannot fire.

Uncertain timing in the model
-----------------------------

Where the specification allows a range of timings, the model works out every
timing in the range and expects only what they share.

* An update's copy lands on one ``clk`` edge from the second to the sixth after
  the request edge, or after the serving edge of a held request. An update that
  waits for the end of a core reset is copied on one edge from the second to the
  14th after the rise of ``rst_n``. The generator
  keeps that window away from every ``pix_sof``, from 2 edges before to 5 after,
  and from every later row start, from 32 edges before (``DR`` is taken during
  the previous row) to 5 after, so each row's coefficients are certain. UPD is
  masked on a cell whose last pixel is accepted inside the window and is exact on
  every other cell.
* The output FIFO is modelled for every latency from 4 to 24 cycles. A word
  dropped or lost in any of them is optional (in backpressure it is left to the
  drop rule instead), DROP is masked unless all latencies agree, and a word that
  waits in the FIFO in any of them is left out of the latency figure.
* A core reset loses every word whose last pixel is less than 24 cycles before
  ``rst_n`` falls, so those words are optional.
* A status bit that could change within 40 ``clk`` cycles of the capture edge is
  masked. BIST is taken to end 3,000 cycles after its copy.
* In reset_sweep, a copy made before ``rst_n`` falls is lost and one whose window
  lies after the fall is made after the reset. Entries whose reset meets the copy
  window, and the 27 entries with both resets, expect the copied words as
  optional. In the last 7 entries the ring reset ends before the new request, so
  that copy is certain and its words are exact. The active configuration is
  zeroed by a core reset before each entry, so a lost copy sends no word at all.
* In the ring reset entries of reset_ring, a copy whose window ends before
  ``ring_rst_n`` falls is certain. Any other copy may be made or lost, so the words
  of the frame after it are optional. In a held entry the first copy is lost to a
  core reset that ends before its request is withdrawn, so that only the held
  request can enable the lanes.

Review coverage
---------------

The rows are those of the design review table (doc/design_review.rst). Rows 6 and
8 to 11 concern gating, timing, routing and utilization and are covered by
sign-off and the project's scripts, not by the testbench.

==============================================  ======================================
Review row                                      Runs
==============================================  ======================================
1 (BIST clocks and SRAM enables)                bist, the idle check of every run
2 (update in mid-frame)                         ring
3 (realignment after a reset or a stall)        reset_core, backpressure
4 (resets meeting an update)                    reset_ring, reset_sweep
5 (base 224, long lines, width above 1,280)     edges
7 (offset past 31.0)                            edges
12 (pending update and a moving chain)          reset_sweep, reset_core
13 (UPD on every later word)                    ring, upd_window
14 (fractions +8 and -8)                        edges
15 (DROP on the next word written)              backpressure, ring
16 (complete cells only, partials cleared)      edges
==============================================  ======================================

Model unit tests
----------------

model/test_model.py checks the model against cases worked by hand: the fractions
+8 and -8 of the specification's example, rounding of an exact half, ties and
both ends of the range, a neighbour in a disabled lane, the SAD bound of 65,472,
the window base clamp, the window fill at row start, offset clamps at both ends,
the ring image round trip, floor(W/8) words for widths 8k+1 and 8k+7, width
saturation, SHORT with the unreached cells masked, a frame with no lane, UPD exact
on either side of the copy window and masked for a copy that may be lost, the full
FIFO with DROP on the next word, and the words lost in a core reset.

Mutants
-------

Sign-off's mutants check draws single-bit mutants of each level's RTL and runs
every bench run against each of them. At the lane level a mutant changes the
module, so all four lane instances carry it. Sign-off replaces a mutant that it
proves equivalent, but its proof knows nothing of the input rules of the
specification. A survivor is therefore answered with a run that catches it, or
with an argument that it changes no output under any stimulus that the
specification allows, or it is listed here as open.

The table gives the survivors of the sign-off mutant runs, by their number in
mutants.csv and with their verdict. Lane 110 and top 9 (``sram_men`` without
reset) and top 19 (a window driver's load enable) were set aside by sign-off,
since they change only an SRAM pin while it is idle or the order of unused loads.
At the lane level ``signoff run --only bench,mutants`` caught 27 of 30 and 17 of
20. At the top it caught 28 of 30 and 19 of 20 with the present cases
(``make ci-top-function``). Its draw at the top follows the RTL, and the run
before the last 7 entries of reset_sweep were added left top 91 alive.

=====  ======  =========================================================  ====================
Level  Number  Mutant                                                     Verdict
=====  ======  =========================================================  ====================
lane   6       ``mark_flag`` of the lane result stage raised by any        equivalent
               segment flag (``segment_end && !send`` stuck at 1)
lane   7       capture stage ``valid1`` without reset                      equivalent
lane   20      ``!below`` inverted in the row start clamp of               equivalent
               hypothesis 2
lane   92      ``header_row`` loaded in every cycle                        caught by the lane
                                                                          testbench
lane   97      BIST read enable of SRAM 1 stuck at 1                       equivalent
lane   100     functional access of SRAM 0 stuck at 1                      caught by idle check
lane   105     ``index_start`` of hypothesis 6 loaded in every cycle but   equivalent
               the second header stage
top    6       capture stage ``valid1`` of lane 1 without reset            equivalent
top    18      lane 0 clock held 34 cycles after the last pixel, not 32    open
top    91      ``u_ring_clear_sync`` output stuck at 1                     caught by reset_sweep
top    94      ``start_next`` of hypothesis 17 loaded in every cycle       equivalent in the top,
                                                                          caught alone
=====  ======  =========================================================  ====================

Caught
~~~~~~

SRAM enable while idle (lane 100). The mutant sets ``A_MEN`` of SRAM 0 at every
lane clock edge. When the lane's clock stops after a stream the enable stays
high, and the lane SRAM model reports it in the first idle cycle of the run. With
the mutant applied by hand to a copy of the RTL, every run that sends pixels
fails (``4 lane SRAM events while every lane is idle`` in workload, one for SRAM 0
of each lane) and idle passes, since no lane is clocked there. The sign-off
mutant run recorded it as caught by reset_ring.

BIST clear. A mutant of an earlier draw inverts the match of the IDLE state in
the logic of ``bist_clear``, so the IDLE branch, which raises it on a start, acts
in the states after DRAIN instead. A start from IDLE no longer clears the collars' fail
bits, and they stay set from one march to the next. The first march of the
bist run fails under the read fault and the march in mid-frame, without it, must
end with ``BIST_FAIL`` 0. With the mutant applied by hand, the last read-back of
bist fails (``READ status 07f9, expected 0001 under mask 1fff``) and every other
run passes.

Ring clear of the handshake (top 91). The mutant holds the output of
``u_ring_clear_sync`` at 1, so a ring reset no longer clears ``req_sync`` and
``ack`` on the ``clk`` side. While the core is out of reset this changes nothing,
since ``req_sync`` follows the cleared request and ``ack`` follows ``req_sync``.
The last 7 entries of reset_sweep let ``rst_n`` fall after a copy whose handshake
still waits for the withdrawal, so ``ack`` holds its 1 through the core reset.
A ring reset of minimum length follows inside the core reset, and a new update is
requested on the first ``ring_clk`` edge that it lets through. With the mutant the
ring side takes the held ``ack`` as the answer to the new request and withdraws
it, and the update is never copied, where the specification has it copied within
14 cycles of the rise of ``rst_n``. With the mutant applied by hand, the frame of
each of the 7 entries sends no word and reset_sweep fails (``word 148 at cycle
37938 is 8000001256800003, expect lines 160 to 161 never arrived``). Every other
run passes.

Held segment flag. A mutant of an earlier draw left ``clamp_held`` of
hypothesis 14 never loaded. The sixth frame of edges enables lane 1 alone, with
base 0 and every hypothesis at offset 0 except hypothesis 14 at 3.0. Hypothesis
14 alone reads left of column 0, in columns 0 to 2 of every row, so the CLAMP of
cell 0 rests on a flag that is raised in the first three pixels of a row segment
and must be held to its end. With that flag not held, the first word of the frame
arrives with CLAMP 0 and the run fails. The frame tests the held flag of
hypothesis 14 alone, which is index 6 of lane 1. A flag that ends inside a segment
comes from a clamp of the first columns of a row, and in each row only the
hypothesis whose clamp reaches furthest owns the last cell that it reaches, so
each further hypothesis would take its own configuration and ring load.

Row index (lane 92). The mutant loads ``header_row`` from ``hdr_row`` in every
lane cycle, not only with ``hdr_valid``. The top changes ``hdr_row`` only in the
cycle in which it raises ``hdr_valid``, so no run of the top's testbench shows it.
The lane's port rule samples ``hdr_row`` only with ``hdr_valid``, and the lane
testbench drives random values between headers. With the mutant in a copy of the
RTL, the lane testbench fails (``sum_valid with no cell due`` from cycle 735).
Sign-off's mutants check runs only the top's testbench, so it still counts lane
92 as a survivor.

Equivalent
~~~~~~~~~~

Cell flag marks (lane 6). The mutant marks a cell's flag in every cycle in which
the segment flag of the pixel in stage 4 is up, not only at the end of a segment
outside the last row of the cell row. The segment flag only accumulates from the
first pixel of a segment to its last, so an early mark of a segment that
completes adds nothing to the mark at its end, and a mark made in row 8m+7 is
cleared by the first pixel of the next cell row before any cell reads it. A
segment that does not complete lies in a short row, whose unreached cell has an
unspecified CLAMP, or past the last complete cell of the row, which sends no
word.

Capture valid without reset (lane 7, top 6). A core reset stops the lane clock,
so the mutant keeps a pixel that was in the capture stage when ``rst_n`` fell and
releases it at the first lane clock edge after the reset. The lane's control
state is reset, so it travels as column 0 of phase 0 and as the first pixel of a
segment, which reads no SAD word, writes none, sends no sum and marks no cell.
After a core reset the first pixel that reaches a lane is a ``pix_sof`` pixel,
which starts a row, so the next pixel always restarts the column count, the
segment partials and the segment flags.

Row start clamp (lane 20). The mutant leaves a row start offset above 31.0
unclamped in column 0. In column 0 every window entry is R[0], so neither the
index nor the fraction changes the interpolated pixel. CLAMP could differ only if
the unclamped index were 0 with fraction 0 at base 0, which takes an offset of at
least 32.0. Since DC is at most 0.125 pixel per column, column 1 then has an
offset above 31.0 and clamps in both designs. A row that ends before column 1 is
short or sends no word for the cell.

BIST read enable (lane 97). With the read enable of the BIST port held high,
every march write is also a read. The macro performs a read during a write as a
write-through, so the data read back is the written background, which is also
the value that the collar expects, and the compare cannot fail. Functional reads
reload the SRAM output register before every use, so its extra loads during BIST
are never seen.

Row start index (lane 105). The mutant loads ``index_start`` in every cycle
except in the second header stage, so it takes a row's start index one cycle
later, on the third edge after ``hdr_valid``. The lane reads it with the row's
first pixel, whose ``win_sol`` comes at least 3 cycles after ``hdr_valid`` by the
lane's port rule, so it reads the new index in both designs.

Row start value (top 94). The mutant loads ``start_next`` of hypothesis 17 in
every cycle, not once after the header. Its inputs are D0, the window base and the
row index, which the lane holds from the header, and the serial product, which
changes at the earliest 15 cycles after the header, when the next row's run ends.
The top sends each row's first pixel through a fixed pipeline that gaps in
``pix_valid`` do not stretch, and it reaches the lane 4 lane cycles after the
header (measured at every lane in all runs), so both designs read the same value.
A lane that receives its first pixel 15 or more cycles after the header, which
the lane's port rule allows, shows the mutant. The same change made in every
hypothesis of the lane module fails the lane testbench, whose headers lead their
rows by up to 20 cycles (sum mismatches from cell (1, 0) of frame A).

Open
~~~~

Lane clock hold (top 18). The mutant holds lane 0's root clock gate for 34
cycles after the last pixel, not 32. In the extra cycles only the serial
multiplier runs, and an extra run can take a ``DR`` copied 12 to 29 cycles before
the clock stops. The specification leaves the ``DR`` of the next row open for a
copy within 30 cycles before the lane's clock stops, so both results are allowed
at the ports. The lane SRAM model sees the lane clock, but the specification does
not say from which point of the pipeline its 32 cycles count. In the RTL the last
lane clock edge is the 35th ``clk`` edge after the one that takes the last pixel
at ``pix_valid`` (37th with the mutant). Counted from that port edge, 32 cycles
would end 3 cycles before it, and counted from the lane capture registers, 7
cycles on, they end 4 cycles after it, which the mutant also meets. The idle
check therefore starts 48 cycles after the last pixel. With the generator set to
36 cycles, every run of the unmutated RTL passes and the mutant fails eight of
the eleven (``clocked while every lane is idle``), so a rule in the specification that fixes the last lane clock
edge against the pixel port would close this mutant with a one-line change.

Limits
------

No run reaches row 2,048, so the rule that drops rows past 2,047 is not checked.
A ``pix_sof`` on the third edge after a core reset is not checked, because only a
pending update could make that frame send words, and its copy may land on that
edge. A two-state simulation gives one outcome for each ring reset that meets a
copy, so a copy split by the ring reset cannot be seen in the bench. A copy with
``BIST_START`` while BIST runs and a drop in the cycle of an ``OVF_CLR`` copy are
not exercised. Both march faults hit all eight lane SRAMs at once, so the order
of the ``BIST_FAIL`` bits is not checked, and the delay-line SRAM never fails its
march in simulation. No fault couples two cells, so the bench does not show that
the down elements of the march run in descending address order. The idle check
covers the lane SRAMs and not the delay line.

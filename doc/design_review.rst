Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each row below is a fault that was shown with a
failing case, the fix taken into the specification, and the test or run that
covers it. Runs named ``bench:NAME`` are runs of the top-level testbench
(doc/verification.rst). A row whose run does not exist yet says so.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - BIST started between frames or on a disabled lane finds the lane's root
       clock gate closed, so the lane SRAMs never advance. Started in mid-stream it
       changes ``A_BIST_EN`` while the SAD store has ``A_MEN`` high and leaves
       march data in the SAD words.
     - high
     - BIST forces every lane gate on, holds each SRAM enable low one cycle on
       either side of its BIST enable edge, and drops pixels until the first
       ``pix_sof`` after it ends.
     - ``bench:bist`` (all lanes disabled and no pixels, then BIST in mid-frame
       followed by a checked frame); checks/bist_flat.sh passes on the final
       netlists of run top-eco-3
   * - 2
     - An update at row 400 that changes DR leaves an incremental row adder on the
       old slope, so the rest of the frame is scored against no hypothesis. A lane
       enabled in mid-frame reads SAD words that were never first-row written.
     - high
     - Coefficients and window base are taken at each row start, with the start
       disparity computed as D0 + DR·r. Enables and width are taken at frame
       start. Results that mix configurations carry UPD.
     - ``bench:ring`` (mid-frame update of coefficients and enables, checked row
       by row)
   * - 3
     - A core reset after 4,800 words, or an output stall longer than the FIFO,
       shifts every later word to the wrong cell at the memory writer.
     - high
     - The result word carries frame start, cell row and cell column. A full FIFO
       drops the word, sets ``OVERFLOW`` and flags the next word written.
     - ``bench:backpressure``, ``bench:reset_core``
   * - 4
     - ``ring_rst_n`` inside the copy window, or ``ring_upd`` while ``rst_n`` is
       low, copies reset values or a shifted chain. A toggle handshake makes a
       spurious copy when one side is reset.
     - medium
     - Chain data bits have no reset. Four-phase handshake cleared by either reset
       without a spurious edge. A request during a core reset is copied after it.
       Core reset disables every lane.
     - ``bench:reset_ring``, ``bench:reset_sweep``, sign-off ``crossings``
   * - 5
     - Window base 224 on columns 0 to 223 reads the previous row, or X after
       reset, with no flag. A line longer than the width, or a width above 1,280,
       writes SAD word 160 and corrupts hypotheses 8 and 9.
     - medium
     - Positions left of column 0 read the row's column-0 pixel and set CLAMP.
       Width saturates at 1,280 and pixels past it are dropped until ``pix_sol``.
     - ``bench:edges``
   * - 6
     - About 3,000 ring and active-register flops without a valid qualifier stay
       ungated: 22.6% of the flops against 8% allowed.
     - medium
     - The chain is gated by ``ring_en``, the active registers by the copy strobe.
     - checks/gating.py: 93.6% of flops behind a gate on the synthesized netlists, in CI,
       and on the final netlists of run top-eco-3
   * - 7
     - An offset of 31.5 needs window pixel 32. A 5-bit index wraps to 0 and reads
       a pixel 32 columns away with no flag.
     - medium
     - The offset is clamped to [0, 31.0] and the clamp sets CLAMP.
     - ``bench:edges``
   * - 8
     - Chain bits that load lanes 0 and 3 stand 2.6 mm from the ring port, so a
       ring tree local to the middle can't clock them, and the shift hold across
       5 mm is unplanned.
     - medium
     - Balanced ``ring_clk`` trunk the length of the band, chain ordered along the
       band, shift hold checked at both corners.
     - signoff timing in ``func`` and ``shift`` at both corners (run top-eco-3:
       hold met in every mode); checks/scan_shift.sh passes on the final netlists
   * - 9
     - At the band's busiest cut about 640 to 680 wires cross against about 540
       usable tracks in a 220 um band with the two-port SRAM in the cut.
     - high
     - Band 290 um, die 5,870 x 980 um, no SRAM in that cut.
     - top global route with no overflow (run top-cts-1), congestion map in
       doc/images
   * - 10
     - The 256x64 SRAM's input hold is 0.85 to 1.05 ns at the slow corner. Clocked
       with its wrapper registers, every input misses hold by about 0.7 ns, which
       takes 300 to 1,100 delay cells in a 50 um channel.
     - high
     - SRAM clock pins tapped about 0.8 ns ahead of their wrapper registers.
     - lane sign-off: hold +0.019 ns at slow and +0.02 ns at fast with the SRAM
       clock pins 0.72 ns early (run lane-route-1)
   * - 11
     - Utilization taken over the core less SRAMs reads 52% where signoff's figure,
       which counts SRAMs, reads 63% for the same lane.
     - medium
     - Utilization is standard cells and SRAMs over the lane core, 52% after
       routing.
     - checks/floorplan.tcl gives 52.2% on the routed lane, signoff's
       utilisation_pct 52.19%

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - An update left pending by a core reset is copied while the host is already
       shifting the next image, so about 100 fields take values from a moving
       chain and the handshake reports success.
     - high
     - The host keeps ``ring_en`` low until 3 ``ring_clk`` edges after the later
       of the request edge and the release of ``rst_n``. The testbench asserts
       the rule.
     - ``bench:reset_sweep``
   * - 13
     - An update that enables more lanes and spreads the hypotheses lands in mid
       frame. Coefficients change from the next row and enables only at the next
       frame, so later cell rows send false interior minima with no flag.
     - medium
     - UPD is set on every word of the frame whose cell completes after the copy.
     - ``bench:ring``, ``bench:upd_window``
   * - 14
     - SADs 300, 100, 100 give an offset of +8/16, and 101, 100, 300 give -8/16:
       17 values for a 4-bit field.
     - medium
     - POS = 16·h* + frac as one unsigned position, frac in -8 to +8 rounded half
       up, so a negative offset borrows from the index.
     - ``bench:edges``
   * - 15
     - The dropped-word flag set on the word already offered changes ``res_data``
       during a stall and marks the wrong gap.
     - medium
     - DROP is stored with the next word written into the FIFO after a drop.
       ``res_data`` is stable while ``res_valid`` is high and ``res_ready`` low.
     - ``bench:backpressure`` and the testbench's stability assertion
   * - 16
     - A width of 1,276 leaves cell 159 with four columns, so the word count per
       cell row is undefined and an unfinished row sum can leak into the next row.
     - low
     - Only complete cells send words. Row partials are cleared at each
       ``pix_sol``.
     - ``bench:edges`` (widths 8k+1 and 8k+7)

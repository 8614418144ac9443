Lane sizing
===========

The lane was synthesized at each value of ``HYP_PER_LANE`` that the requirements
accept, with Yosys (hierarchy kept, clock gates inserted, sg13g2 slow Liberty,
``abc -D 7142``, ABC buffers counted apart). The first RTL formed the row-start
product DR * r with a two-stage parallel 16 x 11 multiplier in every hypothesis
datapath.

=============  =====================  ===================
HYP_PER_LANE   parallel multiplier    serial multiplier
=============  =====================  ===================
6              18,261                 13,272
8              23,843                 17,283
10             29,345                 21,598
=============  =====================  ===================

The parallel multiplier took about 1,150 cells per hypothesis, 40% of the lane.
Because the rows of a frame are numbered without gaps, the product can be formed
during the previous row, so it was replaced by a shift-add multiplier that runs
over the 11 row bits every 15 cycles (commit 4a78938). One hypothesis datapath
went from 2,762 to 1,932 cells. The specification's rule for when ``DR`` is taken
changed with it (Configuration that applies).

``HYP_PER_LANE`` stays at 8. At 6 the lane count would lie nearer the plan's
17,000 placed cells, but the block would evaluate 24 hypotheses per cycle against
the specification's 32 (a locked goal). The flow's own synthesis script, which maps
for delay, gives 20,051 cells without buffers at 8 (run lane-place-1), and the
placed lane holds 24,320 cells, of which 3,940 are buffers from placement and
repair. The lane stays about 40% over the plan's estimate at placement.

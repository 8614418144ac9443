Runs
====

One row per run that reached a stage. Slack is at the slow corner with OCV and
uncertainty; hold is the worst hold slack before the clock tree, so it is not yet
repaired. Cells are placed cells without fill; area is standard-cell area.

==========================  ===========  ==========  ===========  ========  ========  =========  ======  ===================  ===========
Run                         Commit       Stage       WNS (ns)     TNS (ns)  Hold (ns) Overflow   DRC     Cells                Area (um2)
==========================  ===========  ==========  ===========  ========  ========  =========  ======  ===================  ===========
lane-trial-parallel-mult    673a7e0      synthesis   n/a          n/a       n/a       n/a        n/a     23,843 (H = 8)       n/a
lane-trial-serial-mult      4a78938      synthesis   n/a          n/a       n/a       n/a        n/a     17,283 (H = 8)       n/a
lane-place-1                4a78938      placement   -0.039       -0.1      -0.72     n/a        n/a     24,320               395,955
==========================  ===========  ==========  ===========  ========  ========  =========  ======  ===================  ===========

Records: lane_sizing.rst, lane_place_1.rst.

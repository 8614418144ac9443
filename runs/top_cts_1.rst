Top clock tree and global route, first run
==========================================

The top was placed on the routed lane's views (run top-place-2, 6,486.72 x
1,081.08 um, 6.00:1) and taken through its clock tree and global route at commit
513cf23, with ``make -o lane-views`` so that the lane was not rebuilt.

Clock tree
----------

A trunk of ``sg13g2_buf_16`` runs from the ``clk`` pin to the band's south edge
and splits into equal arms to the four lane clock gates, which stand above each
lane's clock pin. The top's registers are delayed to the lanes' register mean::

    lane clock pins at 1.844 ns, lane registers at 3.893 ns, top registers at 3.862 ns after 1 delay cells

The lane clock pins arrive at 1.853 to 1.867 ns at the slow corner (budget 2.0 ns).
The top's 7,227 registers lie between 2.31 and 4.61 ns, mean 3.57 ns.

After repair, with ``scan_en`` left free, the worst setup slack was -2.07 ns, on
``scan_in`` to the ring_clk scan flops: the SDC's input delay for the scan inputs
carries the clock latency into a crossing bound written with
``-ignore_clock_latency``, which no repair can meet. That is a constraint to mend
in constraints/bogda_pss/func.sdc. The worst real path was -0.04 ns. Hold was
+0.03 ns. 4,706 antenna cells stand beside the lanes' inputs and the gates they
drive.

Global route
------------

With Metal3's reserve at 0.3 there were 3 overflows just below the delay line; at
0.25 none. Usage of Metal1 to Metal5 was 14, 41, 46, 9 and 38%, wire length
4,922,100 um. The congestion map is doc/images/bogda_pss_congestion.png.

Antenna repair then ran for over 25 minutes (``Found 264 antenna violations``,
``Inserted 299 jumpers for 238 nets``) and was stopped, so the stage saved no
database. Timing measured on the global routes in a separate session showed
func WNS -3.99 ns and worst hold -5.23 ns, from one clock net::

    clkbuf_3_0_0_u_select/_05649_  0.554 pF, 5.448 ns into clkbuf_3_0_1

Launch clocks reached 9.23 ns against 3.79 ns at capture. The next run routes the
clock nets on Metal3 to Metal5 with a non-default rule, repairs that net after
global route, buffers ``scan_en`` (7,224 loads) and caps the antenna iterations
at global route, leaving the rest to the repair after detailed route.

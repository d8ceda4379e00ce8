.. ----------------------------------------------------------------------------
.. 03-clock-tree-modes.rst    Clock trees balanced for scan shift
.. ----------------------------------------------------------------------------

===================================================
Run 03: clock trees built in functional and shift mode
===================================================

The clock trees are built on the placed chip with sink clusters of at most 8
(the kit's fanout limit holds on clock nets) and a skew bound of 0.3 ns. The
first tree (run r1) was built in functional mode only. Each of the three
functional clocks then got a tree of its own, balanced in itself, but the
trees were not balanced against each other. Their insertion delays at the
registers, slow corner, estimated from placement, were as follows.

==============  ==========  ==========  =======
Clock           Earliest    Latest      Skew
==============  ==========  ==========  =======
core_clk        2.615 ns    2.947 ns    0.332
link_in_clk     1.749 ns    1.916 ns    0.166
spi_sclk        1.569 ns    1.583 ns    0.014
==============  ==========  ==========  =======

In shift mode scan_clk reaches every register through the three test clock
muxes, so it sees all three trees as one clock, with 1.38 ns between the SPI
registers and the latest core registers. That breaks the clock tree target of
0.7 ns, and sign-off's rule that the registers on port paths lie within
0.3 ns of the mean, since in shift mode the chain ends, the SPI registers and
the irq register are all port registers of scan_clk.

Fix: the layout session now reads every mode's constraints with a scene for
each mode and corner, and the trees are built with shift mode current. The
builder then builds the three functional trees below their muxes and delays
scan_clk to each mux by the difference (0.56 to 1.62 ns at the muxes), so
the shift clock is balanced while each functional tree keeps its own
latency. Timing and hold repair see func and shift at the slow and fast
corners together.

The results, slow corner, placement estimates with the 5% derates, before
and after (run r3):

==========================  ===============  ===============
Figure                      Functional tree  Shift-mode tree
==========================  ===============  ===============
scan_clk spread, slow       1.38 ns          0.61 ns
scan_clk spread, fast       not measured     0.28 ns
core_clk WNS after repair   +1.279 ns        +1.395 ns
Hold after repair           met              met, both modes
Cell area                   2,160,657 um2    2,163,702 um2
==========================  ===============  ===============

The tree also left three SRAMs (the mirror and two sample banks) clocked up
to 84 ps after the registers that take their read data, which the plan
forbids because the read path takes 5.2 to 6.4 ns of the period. Each SRAM
clock pin is now moved ahead of its leaf buffer after the tree is built, and
every SRAM is clocked 50 to 225 ps ahead of its read registers (run r6).

.. ----------------------------------------------------------------------------
.. 02-placement-congestion.rst    Congestion traced to the scan order
.. ----------------------------------------------------------------------------

=========================================
Run 02: placement and routing congestion
=========================================

The first placements met the placement timing target with room, but a trial
global route left between 42,000 and 179,000 tracks of overflow, with 9 to 18%
of the die over capacity on Metal2 and Metal4 in the centre. The worst slack at
placement, slow corner, with scan flops, clock gates, 5% OCV and 3% uncertainty,
was as follows.

==============  ==========  ===========  ==========================
Clock           Target      Slack        Endpoint
==============  ==========  ===========  ==========================
core_clk        -0.43 ns    +0.20 ns     irq
link_in_clk     -0.51 ns    +1.49 ns     link_tx shift register
link_out_clk    -0.51 ns    +0.03 ns     link_out_data[13]
==============  ==========  ===========  ==========================

Thirteen placement trials changed the grid's TopMetal1 stripes, the placement
density, padding and macro halos. Narrower stripes freed about 13% of the
vertical tracks, and a denser placement (0.82) shortened the wires, but the
best trial still left 42,476 tracks of overflow and the router's estimate was
that it might not route.

The cause was found in the flow's own scan stitching, not in the RTL. The
serpentine sorted flops by band and then again along the whole band list, so
every chain ran up and down the die: 3.6 m of scan wire in 14,000 links. With
the sort fixed (flops ordered along each 60 um band), the same RTL gave the
figures below.

=====================  =============  =============
Figure                 Faulty order   Fixed order
=====================  =============  =============
Overflow (tracks)      35,379         39
Die over capacity      8.9%           0.1%
Total wire             about 11 m     5.4 m
Scan wire              3.6 m          0.8 m
=====================  =============  =============

The density and grid findings of the trials were made with the faulty chains
and are not carried forward. The narrower TopMetal1 stripes were kept, and the
freed tracks were used to strengthen the grid.

.. ----------------------------------------------------------------------------
.. 19-tool-retry.rst    Mutant 3 tried again, the kit's extra DRC rules
.. ----------------------------------------------------------------------------

===================================================
Run 19: mutant 3 tried again, the kit's extra rules
===================================================

The machine's notes for this session ask that every item which the sign-off
command could not serve be tried again, and they give a corrected version of
the command's notes on closing. This record tries mutant 3 again, shows that
the scan flush check which stands in for it fails on the mutant's fault, and
holds the corrected notes against the flow. It also runs the kit's extra DRC
rules on the release layout for the first time. They found the metal fill
too narrow or too close at about 3,800 places and TopVia2 cuts under ten bond
pad openings, both of which were mended, and release 1.1 was built and
judged again as run rel11v. Last, it finds the cause of the crash that
stopped the flow on OpenROAD in its clock tree stage, and takes the flow on
OpenROAD further.


1 Mutant 3 tried again
======================

The mutation check was run alone on a clean clone of commit e54ffc7, rel11h's
commit (run mut3, ``--only mutants``, 4 minutes 58 seconds). The command is
still version 1.6d. Its verdict is that of runs mut2 and rel11hr:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 297 s
         note: all: 83.3% by the design's own bench alone, which is what binds at a release
         note: survivor 3 (all): rtl/clock_gate.sv:18: u_core.u_link_datapath.gen_receive[0].receiver.word_gate.test_enable stuck at 0 at pin SCE of u_core.u_link_datapath.reader.gen_entry[9].entry_gate.u_cell

The proof of mutant 3 again stopped on its limit of 20 seconds of processor
time with no verdict, the limit that ``patience = 4`` did not raise in Run 17
(setup margin restored by the ECO stage). Mutant 3 therefore stays a
survivor that the tool cannot decide.


2 The stand-in fails on mutant 3's fault
========================================

Run 14 (mutation check at the release bar) named the scan flush of the final
netlist as the check that stands in for mutant 3, because the same fault
stops the gated clock of reader entry 9 in shift mode. That was argued, not
run. The fault was now planted in rel11h's final netlist: the test enable of
``u_core.u_link_datapath.reader.gen_entry[9].entry_gate.u_cell`` was tied to
0 in a copy, and the scan flush check was run on it (run m3flush, ``make
check-scan-flush`` with the copy as its netlist). The two chains that pass
through entry 9's flops no longer shift, and the check fails:

.. code-block:: text

       3     873  0011 flush and marker shifted out intact
       4       ?  broken: 1828 unknown bits after the flush, first differs from a 873-flop chain at cycle 872
       5       ?  broken: 1828 unknown bits after the flush, first differs from a 873-flop chain at cycle 872
       6     873  0011 flush and marker shifted out intact
   FAIL  scan_flush: chain 4 does not shift intact; chain 5 does not shift intact

On the unchanged netlist all 16 chains shift intact (run rel11h).


3 The kit's extra DRC rules
===========================

The sign-off configuration leaves the kit's extra rules out, as a release of
a chip this size does. They were run by hand on rel11h's package (run xdrc,
``signoff run --only drc`` in a scratch clone of e54ffc7 whose configuration
turns them on, 90 minutes). The DRC ran 863 rules where sign-off runs 591,
and failed on eleven of them:

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 5378 s
         fail rule/M1Fil.b: 3 of 'Min. Metal1:filler space = 0.42'
         fail rule/M2Fil.a1: 1166 of 'Min. Metal2:filler width = 1.00'
         fail rule/M2Fil.b: 884 of 'Min. Metal2:filler space = 0.42'
         ...
         fail rule/M5Fil.b: 65 of 'Min. Metal5:filler space = 0.42'
         fail rule/Pad.gR: 715 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40'
         fail rule/Pad.kR: 8129 of 'TopVia2 under Pad not allowed (TopVia2 may be damaged during packaging process, ...)'

The fill markers are given in the following table.

=========  =====================  =====================
Layer      Width under 1.00 um    Space under 0.42 um
=========  =====================  =====================
Metal1     0                      3
Metal2     1,166                  884
Metal3     816                    348
Metal4     186                    195
Metal5     106                    65
=========  =====================  =====================

The metal fill cuts the free area of each layer into pieces on a 5 um grid
and opens them by the filler width, so that no part under 1 um stays. Where
the free area of a piece bends round a wire's corner, the opening leaves two
rectangles that overlap at their corners, and the polygon then has a neck
far under 1 um (0.38 by 0.16 um at 1316.9, 1237.9 um on Metal2). Where they miss
each other by a little, two pieces stand closer than 0.42 um corner to
corner. The kit's main deck does not check the filler's own rules.

The Pad.kR and Pad.gR markers are recommended rules. They lie in the ten
bond pads of the core supply pads, where the power grid's step that joins
the pad links to the ring on TopMetal1 and TopMetal2 also found each bond
pad's TopMetal1 and TopMetal2 pin shapes and put a 35 x 35 array of TopVia2
cuts between them, under the pad opening. The bond pad's own cell already
joins all its metals, with 144 TopVia2 cuts of its own that the DRC does not
count inside the kit's cell.


4 The mends
===========

The fill script now looks for every fill polygon that breaks the filler width
or space, by the same measure as the deck (Euclidean, with corner-touching
polygons kept apart), cuts each back to its largest rectangle of at least
1 um a side, drops the few that still break a rule, and stops with an error
if any is left. On rel11h's sealed GDS (run fillfix) it found 3,633 polygons
and dropped 1,797 of them. Metal2 lost the most fill, 0.34% of it (1.9658 to
1.9592 mm2), which is under 0.1 point of the layer's density:

.. code-block:: text

   fill: Metal1 6 pieces cut back, 6 dropped
   fill: Metal2 2018 pieces cut back, 1045 dropped
   fill: Metal3 1011 pieces cut back, 440 dropped
   fill: Metal4 429 pieces cut back, 220 dropped
   fill: Metal5 169 pieces cut back, 86 dropped

The pad link step now removes the via arrays that lie inside a bond pad.
The floorplan and placement were built again in a scratch clone (run viafix):
the placed DEF equals rel11h's but for the ten arrays, the placed netlist is
the same, and the floorplan check passes.

A run of the extra rules on rel11h's layout with the new fill alone (run
xdrc2) was cut off when the session's machine stopped, before it gave a
verdict; no figure of it is used. The mended layout was judged instead as a
whole, in runs rel11v and xdrc3 below.


5 Release 1.1 built again
=========================

Run rel11v is ``make signoff`` from a clean clone of commit 68d1f5b, which
holds both mends, with an empty ``HOME`` at 8 threads (72 minutes). It
rebuilt the chip from synthesis to the package and gave SIGNOFF PASS in 30
groups; every project check passed and failed on its bad input, and the
package files that the run read match the manifest. The flow's logs show
both mends at work:

.. code-block:: text

   pad links: 10 via arrays removed from bond pads
   fill: Metal2 2018 pieces cut back, 1045 dropped
   SIGNOFF PASS kerrville_xpt: 30 passed; not applicable: frozen, levels, faults, record

The fill cut back and dropped the same counts as in run fillfix. Every
figure that ``--record`` writes is the same as rel11h's (the run left
``runs/signoff.csv`` unchanged), and so are the figures of the README's
table: setup +0.374 ns and hold +0.083 ns, DRC 0 markers in 591 rules with
the same 1,263 pad-rule markers not counted inside the kit's cells, IR
drop 0.223% and 0.316% at 1.25 times full load, power ratios 13.4% and
39.0%. The package's committed text views equal the built ones.

The layout picture was drawn again from rel11v's sealed GDS. It differs from
the one drawn from rel11s's in 7,832 of its 810,000 pixels, spread over the
core and not only at the bond pads. Drawn twice on this machine from the
same GDS, the picture is the same byte for byte; rel11h's GDS was not kept,
so whether the rest comes from the layout or from the drawing tool on
another machine was not found.

The CI from a clean clone of 68d1f5b with an empty home folder gave 16
passed and 0 failed in 17 minutes at 4 threads, beside runs rel11vr and
xdrc3.

The release bars were applied to rel11v's build (run rel11vr,
``signoff run --release``, 55 minutes). As in runs rel11sr and rel11hr,
every group passed but the mutation check, with the same survivors, and the
record check found all 22 figures within 2%:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3296 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL kerrville_xpt (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults


6 The extra rules on the mended layout
======================================

The extra rules were run again on rel11v's package in a scratch clone of
68d1f5b whose configuration turns them on (run xdrc3, ``signoff run --only
drc``, 120 minutes beside two other runs). No rule found a marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7225 s
         note: not counted: 1263 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck item reads "ran 863 KLayout rules, density", as in run xdrc. The
1,263 pad-rule markers inside the kit's cells are the same that every
sign-off DRC of the release leaves uncounted. The extra rules stay out of
the sign-off configuration, whose DRC is what ``make signoff`` runs; they
are no project check and were run by hand only in runs xdrc and xdrc3.


7 The clock tree stage on OpenROAD
==================================

Run or1 of Run 18 (the layout tool's own commands in hooks) ran the flow on
OpenROAD and stopped in the clock tree stage on a crash in OpenROAD's timer.
The crash was reduced here. OpenROAD read rel11v's placed DEF, and the
clock tree stage ran on it with the hooks left out, first whole and then
from a database saved after the trees were built, with a line printed
before each property lookup. The test clock balance asks each endpoint
behind a test clock mux whether it is a clock pin. Behind the link tree's
mux the endpoints include the port ``link_out_clk`` and the pin of the bond
pad behind its pad cell, and OpenROAD crashes when asked that of a pin whose
cell has no Liberty view, and of a port. The balance now skips both before
it asks (commit 797e076). The layout tool reports neither as a clock pin,
so its mean arrivals do not change: in a copy of rel11v's build, ``make
finish`` rebuilt the clock tree stage (run ctsfix), whose DEF equals
rel11v's byte for byte, and no later stage ran again, since none of their
inputs changed. On OpenROAD the rest of the stage after the trees then ran
to its end.

Run or2 took the flow on OpenROAD from the start again, from a clean clone
of commit 797e076 at 4 threads (``make place`` and then ``make route`` with
``LAYOUT`` set to OpenROAD and ``LAYOUT_HOOKS`` empty). Floorplan and
placement gave or1's utilization (52.8%) and placement setup (-1.279 ns on
``core_clk``). The clock tree stage built the trees and ran the test clock
balance through:

.. code-block:: text

   cts: link tree mean 4.824 ns against the core tree's 4.879 after 7 delay cells
   cts: spi tree mean 4.548 ns against the core tree's 4.879 after 12 delay cells

The SPI tree stays 0.33 ns early with all 12 delay cells the stage allows,
and the trees built without the skew bound are far from the layout tool's:
the stage's report gives ``core_clk`` a skew of 3.36 ns at the slow corner
in the func mode on its estimates, where the limit is 0.7 ns. The stage
then began its setup repair at -2.746 ns over 3,387 endpoints and printed
no iteration after its first in 31 minutes; the run was stopped there. Routing on OpenROAD was not reached, so
the defaults of the routing, ECO and final stages have still not been run.


8 The corrected notes on closing
================================

The corrected notes were read before any change and held against the flow.
The package writes each corner's timing model in a session of its own and
from constraints without a driving cell, as the notes now ask. Every SRAM
ties ``A_DLY`` to 1. No two pads abut, since the pad ring spreads the pads
in whole microns and fills each gap with the kit's I/O fillers, so the
supply pads' rules at an abutment do not arise. No item of the notes asked
for a change.


9 What was not checked
======================

The check's proof of mutant 3 was not run with a longer limit outside the
command, since the project does not repeat the command's checks. The scan
flush was run only with the one planted fault of mutant 3, and only on
rel11h's final netlist.

Both runs of the extra rules treat the SRAMs, the bond pads and the I/O,
corner and filler cells as the kit's black boxes, so no rule was applied
inside them; the 144 TopVia2 cuts of the kit's own bond pad cell were not
judged. Run xdrc2 gave no verdict. The fix to the test clock balance was
seen to keep the layout tool's clock tree stage the same only on rel11v's
placement, and to let OpenROAD's go on only on rel11v's and or2's. Whether the layout picture's change
comes from the layout was not found (section 5).

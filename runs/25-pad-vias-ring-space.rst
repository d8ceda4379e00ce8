.. ----------------------------------------------------------------------------
.. 25-pad-vias-ring-space.rst    Release 1.5: TopVia2 in the VDD pads, ring spacing, a group-use test
.. ----------------------------------------------------------------------------

========================================================================
Run 25: TopVia2 in the VDD pads, the core ring spacing, a group-use test
========================================================================

Three faults were reported against the package of commit f656ec8 (release
1.4) that its sign-off run did not show: TopVia2 width and space markers
(TV2.a, TV2.b) of the kit's main DRC deck at three VDD pads, and two markers
of the kit's recommended TopMetal2 space beside a wide line (TM2.bR) on the
core ring; and a one-line fault in ``page_control`` that every test of the
CI passed. This record gives the cause of each, the mend, the test, and the
release run made with them.


1 The TopVia2 markers
=====================

The floorplan's pad links (``flow/pad_links.tcl``) end with a TopMetal1 to
TopMetal2 connection of the grid generator over the links. Besides the vias
where the links cross their own ring, it put one TopVia2 array on the
overlap of each VDD pad cell's own TopMetal1 and TopMetal2 pin shapes, 65 by
15 um inside the cell (read from the floorplan database of the old flow):

=============  ====================================  ==========================
Pad            Array (um)                            Report
=============  ====================================  ==========================
``pad_w_02``   281.50, 531.50 to 296.50, 596.50      (283.060, 532.820)
``pad_s_05``   810.50, 281.50 to 875.50, 296.50      (829.640, 290.980)
``pad_n_09``   1182.50, 2413.50 to 1247.50, 2428.50  (1201.640, 2419.020)
``pad_n_05``   810.50, 2413.50 to 875.50, 2428.50    --
``pad_e_00``   2413.50, 345.50 to 2428.50, 410.50    --
=============  ====================================  ==========================

The pad cell's GDS has TopVia2 cuts of its own there, at another pitch, so
the merged cuts are wider than 0.9 um and closer than 1.06 um. The
floorplan already removed the arrays that the same connection put into the
bond pads (Run 19); the arrays inside a pad cell are now removed in the same
loop. The pad joins its own metals, and each link meets the pad's bus on
the bus's layer (TopMetal2 for VDD, TopMetal1 for VSS), so no connection is
lost. The floorplan now reports 15 arrays removed, 10 in bond pads and 5 in
VDD pads.

Sign-off's DRC reads the I/O cells and the bond pads as the kit's black
boxes (Integration Notes, section 3), so it has no cut of the pad cell to
meet.


2 The ring spacing
==================

The core ring was 15 um wide on TopMetal1 and TopMetal2, 3 um apart. On the
north and south sides its two TopMetal2 segments run 2,026 um side by side,
under the kit's recommended 5 um beside a line over 5 um wide over a run
over 50 um (TM2.bR). The rings are now 5 um apart, and the core offset is
1 um instead of 3 um, so the outer (VSS) ring and the pad links stay where
they were and the inner (VDD) ring moves 2 um towards the core. The first
TopMetal2 stripe is at least 6 um from the inner ring.

The kit's main deck, run by us on the cut in its default hierarchical mode,
did not report TM2.bR on the old layout either. A flat check with the
rule's figures, TopMetal2 space under 5 um over a projected run over 50 um,
run by hand with KLayout on the same cuts, finds the two places that the
report names on the old layout and none on the new one:

.. code-block:: text

   old south: (338,341.88;2371.6,341.88)|(2367.6,344.88;342,344.88)
   old north: (342,2365.38;2367.6,2365.38)|(2371.6,2368.38;338,2368.38)
   new south and north: none


3 The kit's decks on cuts of the pad ring
=========================================

``scripts/drc_cuts.py`` cuts four strips out of a GDS, from the die edge to
60 um inside the core on each side, and runs the kit's main deck
(``ihp-sg13g2.drc``) and its maximal deck on each. It is a tool for runs by
hand and no project check: it prints what the decks found and decides
nothing. Markers of the layout's own shapes near a cut edge inside the die
are listed apart, and markers inside a cell of the kit's libraries are
counted by cell.

Run o25 is ``make gds`` of commit f656ec8 in a clean clone (4 threads); its
floorplan and pad ring equal those of release 1.4. The main deck on its
south cut gives 728 TV2.a markers and 1,000 TV2.b edge pairs in the layout's
own shapes, and 1,000 more TV2.b inside the VDD pad cells, all at the VDD
pad arrays. The maximal deck crashed (KLayout, signal 11) on the north cut
of o25 with 6 threads, and o25's east and west cuts were not run.

Run cut25 is the tool on the package of rel25 (below), all four strips, 6
threads. It prints no TV2 and no TM2 marker. The layout's own shapes away
from the cut edges hold only the Pad.fR markers (1,396 in all) and 14 via
markers in parts of router vias that the west cut's edge halves (cells
``VIA_Via1_XY$1`` and alike, 0.145 um wide); 2,291 more lie at the cut
edges and 3,238 inside library cells.

The Pad.fR markers lie where a bond pad meets its I/O cell; sign-off's DRC
notes the same 1,263 and does not count them (Integration Notes, section 3).
The markers inside cells lie in the kit's SRAM, standard, I/O filler, bond
pad and seal ring cells, where the layout draws nothing.


4 The group-use test
====================

``page_control`` gives group power the groups that either page uses
(``group_used``, the OR of the two pages' flags). The reported fault takes
the AND. Between swaps the engine's writes only set the shadow page's
flags, and the engine's own count of routes per group keeps a group on
while the shadow page uses it, so the AND changed nothing in any test: a
group in the shadow page alone was always held on by the count.

The case that shows it is a route from a group that neither page uses,
placed and released in one field. The shadow page keeps that group's flag
until the copy-forward, and the swap waits until every group that the
shadow page marks is ready. With the AND, the release empties the count,
the group switches off, its ready flag falls, and the swap never comes. The
``marker`` run now does this with group 1 before a marker, together with a
new group 3 route that must be on air after the swap
(``tests/gen_cases.py``, step 10 of the run). On the RTL the run passes; on
the RTL with the fault planted in a scratch copy it fails at the output
link:

.. code-block:: text

   ERROR at 831052.4 ns, command 336: output link 4 slot 51 frame 39: expected f3009bd7, seen 00000000 (0 frames after the swap)
   summary: 336 commands, 199392 output words checked, 3883 of them routed, 158 errors
   BENCH FAIL (158 errors)

The run of the old case with the same fault planted passes (916 commands,
0 errors). The RTL did not change.

Reading the run for this test showed a weakness of its step 9: its add from
group 2 is refused as blocked (both granted slots hold routes), so the
marker's comment "group 2 and 3 routes on air" holds for group 3 alone. The
step still sends a marker while the add waits for group 2. It was left as
it is.


5 Release run
=============

Run rel25 is ``make signoff`` from a clean clone of commit 3533a83, with 8
threads. It ended in SIGNOFF FAIL: 29 checks passed, and the electrical
check failed on one pin, ``u_core.u_link_datapath.gen_map[2].connection_map.g_512x16.u_macro/A_DOUT[6]``,
which drives 67.95 fF against its limit of 64 fF at the slow corner in every
mode. The new placement puts that pin's only buffer 204 um from it, with
an antenna diode 90 um aside; no other SRAM output drives over 42 fF. Every
project check passed and failed on its bad input. The ECO stage of that
commit repaired no capacitance; Run 26 gives the cause and the mend, and
its release run. The mutation check of
rel25 caught 26 of 30 over all modules (86.7%) and 15 of 20 in control
logic (75%), 25 of 30 by the main bench, with survivors 2, 4, 16 and 27 as
before.

Excerpt of rel25's sign-off report (report.json, by check, and the failing
item):

.. code-block:: text

   mutants      pass   86.667 % (at least 85), 26 of 30 caught
   drc          pass
   lvs          pass
   slack        pass
   electrical   fail   capacitance/func/slow_1p08V_125C: 1 pins over; worst
                       u_core.u_link_datapath.gen_map[2].connection_map.g_512x16.u_macro/A_DOUT[6]
                       67.95 fF (at most 64)
   SIGNOFF FAIL kerrville_xpt (not signed off): 29 passed; failed: electrical;
                not applicable: frozen, levels, faults, record

The layout picture of rel25 was made with ``make layout-picture`` in its
clone; the one in ``doc/`` is now rel26's (Run 26).

.. ----------------------------------------------------------------------------
.. 26-eco-limits.rst    Release 1.5: slew and capacitance repaired after routing
.. ----------------------------------------------------------------------------

================================================================
Run 26: slew and capacitance repaired on the routed database
================================================================

The layout with the pad via and ring spacing mend of Run 25 failed sign-off
(run rel25) on one pin: the 512x16 SRAM output
``u_core.u_link_datapath.gen_map[2].connection_map.g_512x16.u_macro/A_DOUT[6]``
drove 67.95 fF against its limit of 64 fF at the slow corner, in every mode.
This record gives the cause in the flow, the mend, the kit's decks on the new
layout, and the release run made with them.


1 The cause
===========

The flow repaired slew and capacitance limits once, on global routes, with a
margin of 10% of each limit (``flow/route.tcl``, "Repair on global routes").
The repair on extracted wires that follows repairs setup and hold only, and
the ECO stage repaired setup, hold and clock pin slew. Three later steps add
load that no stage then judged against a limit:

- the detailed route, which can run longer than the global route;
- the second antenna repair, which adds diodes and their wires;
- the slow corner, which sign-off reads at 1.12 times the nominal
  capacitance of the kit's extraction rules.

A driver near its limit could therefore pass every stage and break the limit
at sign-off. The new placement of Run 25 put the SRAM pin's only buffer
204 um from it, with an antenna diode 90 um aside, and pushed it over. On
the ECO stage's own parasitics (the flow's extraction with the kit's via
resistance, scaled by corner as sign-off scales it) the pin reads 74.2 fF;
no other pin outside the pad cells is over a limit there.


2 The mend
==========

The ECO stage (``flow/eco.tcl``) now repairs limits first, on those
parasitics and ahead of its setup, hold and clock slew steps, which then see
the new cells:

- it reads every pin over its slew, capacitance or fanout limit in any mode
  and corner from the timer's report, with the pad cells' pins counted apart,
  since the board loads them beyond their Liberty limits by design and
  sign-off holds them under ``[[timing.macro_pin]]``;
- it runs the layout tool's design repair with a margin of 10% of each slew
  and capacitance limit, for any driver, so that the filler stage's routing
  after it has room; only the new and changed cells are placed, and their
  nets are routed again and extracted;
- after the last step it reads the pins again, and stops with an error if
  any pin outside the pad cells is over a limit.

On the routed database of the current floorplan, the stage read the one pin
before its repair. The repair added a buffer (``sg13g2_buf_1``) 40 um from
the SRAM pin, at (2051.04, 1942.92), and a ``sg13g2_buf_4`` beside the
distant buffer, and resized or moved 15 more cells, 17 in all; after it no
pin was over a limit. The stage's worst setup slack after sizing stayed at
+0.026 ns, as before the mend. The check was seen to fail on a bad input:
the same stage with the repair commented out, in a scratch copy of the flow
on the same routed database (run ecof26), ended with

.. code-block:: text

   limits after the ECO: 1 pins over a limit, 25 pad cell pins apart
     max capacitance  u_core.u_link_datapath.gen_map[2].connection_map.g_512x16.u_macro/A_DOUT[6]   0.0640   0.0742
   Error: eco.tcl, 395 eco: 1 pins over their slew, capacitance or fanout limit after the ECO

Before the release run, ``signoff run --only slack,electrical`` (run q26)
on the package of the main build of commit c8dd1ac (8 threads) passed slack
(78 of 78 items) and all 37 electrical items; it failed only on the pending
row, which had nothing under it, and the row was taken out.

No layout ECO or metal change outside the flow stands in the tree: the mend
is a step of the ECO stage, which ``make gds`` runs.


3 The kit's decks on the new layout
===================================

``scripts/drc_cuts.py`` now also runs a flat check of TM2.bR's figures on the
whole GDS: TopMetal2 space under 5 um beside a line over 5 um wide, over a
projected run over 50 um. On the layout of release 1.4 (its final GDS from
run o25) it gives the two places that the report against release 1.4 names,
at (1354.80, 343.38) and (1354.80, 2366.88); on the new layout it gives
none.

Run cut26 is the tool on the package of the main build of commit c8dd1ac,
whose GDS equals rel26's in every record but the dates (read record by
record): all four strips of
the pad ring and the core ring, the kit's main and maximal decks, 5 threads.
The maximal deck crashed (KLayout, signal 11) on the east strip with 5
threads and was run again on it alone with 2 threads (run cut26e), which
ended. Neither deck reports a TV2 or TM2 marker on any strip, and the flat
check finds no TM2.bR place on the die. The layout's own shapes away from the
cut edges hold only the Pad.fR markers of the main deck (1,396 in all, where
a bond pad meets its I/O cell, as in Run 25); the rest lie at the cut edges
or inside library cells (bond pads: Pad.d1R and Pad.kR of the maximal deck).

Run ant26 is the stricter copy of the kit's antenna deck (``signoff help
closing``), by hand on the same GDS, one core, 41 minutes: none of its 31
categories holds a marker.


4 Release run
=============

Run rel26 is ``make signoff`` from a clean clone of commit ddaf5eb, with 8
threads. It ended in SIGNOFF PASS: 30 checks passed at every mode and
corner, and 4 were not applicable. Every project check passed and failed on
its bad input. An earlier run of the same commit, rel26a, was made in a
clone placed where the sign-off command found no lock to compare, so its
lock check was not applicable (29 passed, 5 not applicable). Its GDS equals
rel26's in every record but the dates, and its other package files, checks
and figures equal rel26's but for the pattern generator's run times.

The table compares rel26 with rel24 (release 1.4) and rel25.

==============================================  =============  =============  =============
Figure                                          rel24          rel25          rel26
==============================================  =============  =============  =============
Sign-off                                        PASS           FAIL           PASS
Electrical items passed                         37 of 37       33 of 37       37 of 37
Worst load of a 512x16 SRAM output, slow        --             67.95 fF       within 64 fF
Worst setup slack, every mode and corner (ns)   +0.277         +0.223         +0.223
Worst hold slack, every mode and corner (ns)    +0.059         +0.069         +0.069
Clock skew, slow, ``core_clk`` (ns)             0.540          --             0.564
Static drop at 1.25 x full load, VDD and VSS    0.340, 0.237%  --             0.230, 0.275%
Idle cells and quarter-load core over full      14.3, 39.8%    --             13.9, 39.1%
Mutants caught, all modules and control logic   26/30, 15/20   26/30, 15/20   26/30, 15/20
Stuck-at test coverage (collapsed)              97.65%         --             97.66%
Cell and macro area without fillers (um2)       2,163,397      2,169,034      2,169,074
==============================================  =============  =============  =============

The mutation check's survivors are 2, 4, 16 and 27 over all modules, as
before, and by the main bench alone it catches 25 of 30 (83.3%).

Excerpt of rel26's sign-off log:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   37 of 37 items passed, 330 s
   PASS  slack        78 of 78 items passed, 337 s
   PASS  drc          3 of 3 items passed, 2365 s
   PASS  lvs          26 of 26 items passed, 2773 s
   PASS  mutants      2 of 2 items passed, 3179 s
   SIGNOFF PASS kerrville_xpt: 30 passed; not applicable: frozen, levels, faults, record

Run xdrc26 is ``signoff run --only drc`` with the kit's extra rules turned
on in a scratch copy of the configuration, on rel26a's package, 6 jobs.
It ran 863 KLayout rules and density in 77 minutes, found no marker, and
noted the 1,263 markers where a bond pad meets its I/O cell, which it does
not count.

The SRAM fault bench was not repeated on the final netlist. The layout
picture in ``doc/`` is rel26's (``make layout-picture`` in its clone).

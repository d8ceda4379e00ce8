.. ----------------------------------------------------------------------------
.. 07-final-run.rst    Final layout of the frozen RTL
.. ----------------------------------------------------------------------------

==================================
Run f1: final layout and sign-off
==================================

Run f1 built the frozen RTL (commit 5ff0e35) from a clean clone of commit
fd746d7 with ``make synth floorplan place cts route finish gds`` on 8
threads, in about 40 minutes. It was then judged by ``signoff run`` and by
the project's checks (``make checks``) on the final netlist, database and
parasitics.

Synthesis gave 54,693 cells: 50,298 logic cells, 4,267 buffers, 29 ties,
88 pads and 11 SRAMs, with 13,973 flops and 276 clock gates. The floorplan
rule gave a die of 2,710 um and a core of 1,989.6 x 1,984.5 um at 52.7%
utilization, 55% after routing. Detailed routing ended with no router
violations.

The sign-off command's worst slack in each mode and corner is given below.

======  ==================  ===========  ==========
Mode    Corner              Setup (ns)   Hold (ns)
======  ==================  ===========  ==========
func    slow_1p08V_125C     +0.091       +0.277
func    typ_1p20V_25C       +2.088       +0.159
func    fast_1p32V_m40C     +2.800       +0.078
shift   slow_1p08V_125C     +15.748      +0.213
shift   typ_1p20V_25C       +16.636      +0.159
shift   fast_1p32V_m40C     +17.167      +0.078
bist    slow_1p08V_125C     +0.091       +0.277
bist    typ_1p20V_25C       +2.088       +0.159
bist    fast_1p32V_m40C     +2.800       +0.078
======  ==================  ===========  ==========

The run read 96.9 mW for the full-load workload at the typical corner, of
which 79.5 mW are the pads, 1.1 mW the SRAMs and 4.9 mW the clock network.
The static drop at that power was 0.11% on VDD (1.38 mV) and 0.08% on VSS,
fed at the five core supply pads of each rail. Signal wire came to 4.44 m.
The command's own figure clock_skew_ns reads 1.33 ns, while the project's
clock tree check finds the register and macro arrivals of each clock within
0.33 ns (core_clk) and 0.46 ns (scan_clk); the two are measured differently,
and the project's check is the one that judges the 0.7 ns target.

The sign-off groups that had ended when this record was written are listed
below, as the run printed them.

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 6 items passed
         fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_15_1, scan_lockup_8_1
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    14 of 14 items passed
   PASS  grid         11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   10 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 4 pins over; worst pad_n_15/pad 1.029e+04 fF (at most 1e+04)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_9_0__f__000382_/X 9 (at most 8)
   PASS  corners      15 of 15 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed

The rest of the command's groups were run afterwards on the same files.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   FAIL  drc          3 of 9 items passed
         fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
         fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
         fail rule/M2Fil.h: 8 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
         fail rule/M3Fil.h: 4 of '5.18. M3Fil.h: ...'
         fail rule/M4Fil.h: 3 of '5.18. M4Fil.h: ...'
         fail rule/M5Fil.h: 2 of '5.18. M5Fil.h: ...'

   PASS  lvs          26 of 26 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

A whole run of the command was started first and was stopped by the
machine's out-of-memory killer while other jobs ran, so the groups were judged
in three partial runs on the same files (timing, layout and logic; function
and decks; and the front end in CI). The goals check needs the bench's figures
in the same run, so it was judged only by those figures: take placement 4
cycles, repack 105, salvo 62,124, latency 1 frame, all within their goals. The
record check has no runs/signoff.csv to compare with until a whole run is
made with --record.

Every DRC marker is a density rule. Run f1's GDS carries the tile fill of
commit fd746d7, whose square metal pieces fit few of the gaps that the
routing leaves in the core; the polygon fill of commit b95f21b was measured
within all these rules on a rebuilt GDS (run 08) but has not yet been judged
by the sign-off DRC.

The structure failure was the two scan lockup latches, which are now listed
with their reason in the sign-off configuration (commit 4681f94). The
capacitance failure is the specification's 10 pF on ``spi_io`` against the
kit's bidirectional pads, whose tables end at 10 pF before the pad's own
0.27 pF is added; it stays open. The fanout failure is one leaf buffer of the
core clock tree with 9 sinks.

The project's checks gave the figures below.

=======================  ==============================================  ======
Check                    Figure                                          Result
=======================  ==============================================  ======
gating share             99.4% of 13,973 flops behind a clock gate       pass
idle SRAMs               all 11 disabled for 9,460 cycles after sweep    pass
four-state reset         no control output unknown after the sweep       pass
scan flush               16 chains of 873 or 874 flops, pattern intact   pass
utilization              52.7% of the core less the keep-out             pass
clock tree, slow func    core_clk 2.127 to 2.454 ns, skew 0.326 ns       pass
clock tree, slow shift   scan_clk 2.075 to 2.539 ns, skew 0.464 ns       pass
power ratios             idle 15.2% of full load, quarter load 40.7%     missed
=======================  ==============================================  ======

The power of the three workloads, with extracted parasitics and the typical
corner, was as follows.

============  ==========  ==========  ==========
Workload      Cells (mW)  SRAMs (mW)  Core (mW)
============  ==========  ==========  ==========
full_load     13.254      1.093       14.347
quarter_load  5.496       0.338       5.834
idle          2.014       0.002       2.015
============  ==========  ==========  ==========

In the idle run 1.68 mW of the 2.01 mW are cells that synthesis and the
clock tree named, nearly all of them clock buffers. They feed the 276 clock
gates and the ungated synchronizer, slot sequencer and frame timer flops, and
toggle in every workload. Both ratios miss by less than a point; the next
step is a clock tree that keeps the gates near the root, so that less of the
tree runs in idle.

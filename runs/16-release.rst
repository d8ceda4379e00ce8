.. ----------------------------------------------------------------------------
.. 16-release.rst    Release 1.1: the signed-off build and the release bars
.. ----------------------------------------------------------------------------

================================================
Run 16: release 1.1 and its release-bar run
================================================

Release 1.1 was built and judged by ``make signoff`` from a clean clone of
commit 6348204 at 8 threads (run rel11), with an empty home folder. The
target rebuilt the chip from synthesis to the GDS with seal ring and fill,
built the integration package, ran the sign-off command's whole run on the
package with ``--record``, then the project's own checks on the package's
netlist and parasitics, and last held the package's checksums to the files
that the run read. It took 67 minutes. Its final DEF equals that of run 15's
e3 byte for byte, so the flow repeated exactly. The sign-off command's
release bars were then applied to the same build (run rel11r).

The commits after 6348204 change no input of the layout: they hold the run
records, the documents, ``runs/signoff.csv``, the layout picture and the
equivalence reference's black box of the analog pad.

1 Sign-off
==========

Run rel11 ended as follows:

.. code-block:: text

   SIGNOFF PASS kerrville_xpt: 30 passed; not applicable: frozen, levels, faults, record
   build/backend/signoff/report.json: the 12 package files that the run read match build/handoff/kerrville_xpt.manifest

The record group had nothing to compare, because ``--record`` wrote the 20
figures to ``runs/signoff.csv``. The main figures against release 1.0's run
rel are given in the following table.

=============================================  ===================  ===================
Figure                                         rel (1.0)            rel11 (1.1)
=============================================  ===================  ===================
Cells at synthesis (logic cells)               54,838 (50,164)      54,724 (50,172)
Setup, worst (func and bist, slow)             +0.300 ns            +0.082 ns
Hold, worst (every mode, fast)                 +0.063 ns            +0.084 ns
Capture setup, slow / typical / fast           not timed            +18.047 / +19.353
                                                                    / +19.389 ns
Capture hold, slow / typical / fast            not timed            +0.201 / +0.154 /
                                                                    +0.084 ns
Clock pin slew, typical                        122.5 ps             128.7 ps
Slack, clocks, electrical, sdc items           60, 27, 28, 32       78, 32, 37, 41
Router markers, DRC markers                    0, 0                 0, 0
LVS                                            26 of 26, 53 ports   26 of 26, 55 ports
Power, full load (sign-off)                    95.89 mW             95.22 mW
IR drop, VDD and VSS (sign-off)                0.120%, 0.071%       0.106%, 0.071%
Gate-level simulation                          24 of 24             24 of 24
Mutants, all and control (both benches)        26 of 30, 16 of 20   26 of 30, 16 of 20
=============================================  ===================  ===================

The worst capture paths per corner are listed below. At the slow and typical
corners they are the slot number and first-frame flag that the link domain
hands to the core, which func bounds only by a maximum delay; at the fast
corner they are the connection maps' data inputs, as in func.

======  ========  ======================================================================
Corner  Hold      Worst hold endpoint (from)
======  ========  ======================================================================
slow    +0.201    ``sequencer.slot[1]`` (``timer.slot_index[1]``)
typ     +0.154    ``sequencer.slot[1]`` (``timer.slot_index[1]``)
fast    +0.084    connection map 2 ``A_DIN[14]`` (``pages.copy_write_data[46]``)
======  ========  ======================================================================

Capture setup binds on the link outputs against the tester's 10 ns strobe
(+18.047 ns at the slow corner).

2 Project checks
================

Every project check passed on the package, and each check's bad input
failed it, as it must. The figures are given in the following table.

=========================================  ==============================================
Check                                      rel11
=========================================  ==============================================
Flops behind clock gates                   99.4% of 13,973
SRAMs enabled in idle                      none for 9,460 core cycles
Four-state reset                           every control output known for two frames
Scan flush                                 16 chains of 873 to 874 flops
Starting utilization                       52.8% of the core less the keep-out
Clock tree, slow, own parasitics           core_clk 2.157 to 2.769 ns (0.612),
                                           scan_clk 2.459 to 3.108 ns (0.649),
                                           link_in_clk 0.272, spi_sclk 0.180 ns skew
Clock tree, fast, own parasitics           core_clk 0.253, scan_clk 0.325, link_in_clk
                                           0.119, spi_sclk 0.086 ns skew
Power, full / quarter / idle (core)        13.530 / 5.279 / 1.664 mW
Idle and quarter-load ratios               13.4% and 39.0%
Static drop at 1.25 x full load            0.223% VDD, 0.316% VSS
=========================================  ==============================================

The clock tree check passed in func, shift, bist and capture at both
corners. BIST passed on all 11 macros of the final netlist in the bench's
``bist`` run, within 5,803 core cycles.

Sign-off runs the SRAM fault bench on the RTL only. It was run by hand on
rel11's final netlist, compiled with sign-off's own gate-level build command
of that run with ``tests/cases/bist_fault.sv`` added, and BIST reported
exactly the three macros with a planted stuck-at cell:

.. code-block:: text

   BIST u_core.u_link_datapath.gen_bank[1].sample_bank FAIL, done within 5785 core cycles
   BIST u_core.u_link_datapath.gen_map[3].connection_map FAIL, done within 5785 core cycles
   BIST u_core.u_path_engine.u_mirror FAIL, done within 5785 core cycles
   BENCH PASS

The eight other macros passed.

3 Release bars
==============

With ``tb/pending`` empty, ``signoff run --release`` was run on the same
build (run rel11r), in 46 minutes. Every group passed but the mutation
check, which at a release counts the main bench alone, and the record check
found every figure within 2% of rel11's:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2773 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL kerrville_xpt (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The survivors are mutants 3, 5, 9, 16 and 26, as in run 14, which gives
each one's cause and the tests that were tried. The release bars are
therefore not met. The misses are not rows of ``tb/pending``: the ordinary
run counts the SRAM fault bench too and passes the check, and it fails a
pending row under which nothing fails, so such a row would fail ``make
signoff`` and the CI (run 14, run signoff_mut4).

4 Margins against release 1.0
=============================

Hold, clock skew (51 ps left against 41) and core power in every workload
are better than in release 1.0. Two margins are smaller. Setup keeps
+0.082 ns where release 1.0 kept +0.300, on the frontier's ``pick_row[5]``,
and the quarter-load ratio keeps 1.0 point where it kept 2.1. Run 15
records their causes and what was tried. Run 17 takes setup back to
+0.374 ns with an ECO stage that times on sign-off's parasitics, and rebuilds
the release as run rel11s.

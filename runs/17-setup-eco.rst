.. ----------------------------------------------------------------------------
.. 17-setup-eco.rst    Setup margin restored by the ECO stage
.. ----------------------------------------------------------------------------

==============================================
Run 17: setup margin restored by the ECO stage
==============================================

Release 1.1 (run rel11) kept +0.082 ns of setup slack where release 1.0 kept
+0.300 ns. The worst path is the repack frontier's ``pick_row[5]`` onto
itself, eight levels of small gates behind a scan flop with six loads. The
flow's own timing read the same path at +0.351 ns, so none of its repairs
worked on it.

1 Cause
=======

The flow's timing differs from sign-off's in two ways. The platform's wire
estimates set every via layer's resistance to a tenth of the technology
LEF's, and the extraction takes the value from the database. Sign-off also
scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at
the fast one, while the flow's extraction gives every corner the nominal
value. On the path above, the flow read 54.8 fF on the launching flop's
output where sign-off read 59.7 fF, and a data path of 7.707 ns against
7.973 ns. Run 15 had tried the via resistance alone, and a 12% rise of the
late capacitance inside the extraction, which read the path at -0.205 ns
and which the routed repair refused.

2 Fix
=====

The ECO stage (``flow/eco.tcl``) now times on parasitics made as sign-off
makes them. It restores the technology LEF's via resistance, extracts once,
scales the capacitance of that extraction for each corner with the
package's own script (``scripts/handoff_spef.py``) and reads the result for
every mode at that corner. On this view the path reads -0.030 ns, about
0.11 ns under sign-off's figure, so the stage errs on the safe side.

Before the hold rounds the stage sizes up cells on paths under a setup aim
of 0.3 ns, release 1.0's figure. It adds no buffers, clones or pin swaps,
so only the sized cells are placed again and only their nets are routed
again. The hold and clock slew rounds that follow read the same parasitics,
and the via resistance restore is now one procedure in ``flow/config.tcl``
that the package's extraction shares.

3 Run s1
========

Run s1 took rel11's routed database through the new stage (commit ece6709,
8 threads), then built the package and ran the sign-off command's timing
group and the project's clock tree and power checks on it. The stage
reported the following:

.. code-block:: text

   worst setup before the ECO -0.030 ns, hold margin 0.03 ns
   worst setup after sizing 0.197 ns, 6 cells changed, aim 0.3 ns
   round 1: 0 register or macro pins, 0 ports under the margin
   clock slew round 1: 15 clock drivers with a register pin over 0.2 ns or an SRAM pin over 0.5 ns
   worst setup after the ECO 0.197 ns, 0 delay cells, 15 clock drivers sized up; 0 pins and 0 ports under the hold margin, 0 clock drivers over the slew aim

Six cells on the frontier path went from drive 1 to drive 2. The worst path
after sizing is the ``irq`` output, which the flow times with 6.8 pF on the
pad and sign-off at +0.733 ns, and the repair stopped there with
``pick_row[5]`` at +0.28 ns on the stage's view. Of the 15 clock drivers, 14
drive register clock pins that read 0.200 to 0.230 ns at the slow corner on
the new parasitics, and one drove an SRAM clock pin at 0.693 ns, over the
macro's Liberty limit of 0.595 ns. Each was sized up one step.

The figures before and after are given in the following table.

=========================================  ==================  ==================
Figure                                     rel11               s1
=========================================  ==================  ==================
Setup, worst (func and bist, slow)         +0.082 ns           +0.374 ns
Second worst setup endpoint                +0.354 ns           +0.405 ns
Hold, worst (every mode, fast)             +0.084 ns           +0.083 ns
Clock pin slew, typical                    128.7 ps            128.4 ps
Skew, slow: core_clk, scan_clk             0.612, 0.649 ns     0.611, 0.648 ns
Skew, fast: core_clk, scan_clk             0.253, 0.325 ns     0.254, 0.325 ns
Power, full / quarter / idle (core)        13.530 / 5.279 /    13.532 / 5.282 /
                                           1.664 mW            1.666 mW
Idle and quarter-load ratios               13.4%, 39.0%        13.4%, 39.0%
Cell and SRAM area (flow)                  2,167,751 um2       2,167,784 um2
=========================================  ==================  ==================

All eight checks of the timing group passed on s1.

4 Run rel11s
============

Release 1.1 was built again and judged by ``make signoff`` from a clean clone
of commit 6756a4a at 8 threads, with an empty home folder (run rel11s, 67
minutes). Besides the new ECO stage and the package views that follow it,
the commit holds the third test for mutant 5 and the bound on the output stop
at a BIST start (Run 14, section 7). The flow repeated run s1's layout: its
final DEF equals s1's byte for byte, the package's committed views, taken
from s1, equal the rebuilt ones, and the ECO stage's report is the same line
for line. The run ended as follows:

.. code-block:: text

   SIGNOFF PASS kerrville_xpt: 30 passed; not applicable: frozen, levels, faults, record
   build/backend/signoff/report.json: the 12 package files that the run read match build/handoff/kerrville_xpt.manifest

Two earlier starts of the same build, from commits 1671916 and 0a6d152, were
stopped during the flow, before any check had run, so that the third mutant
test and the bound on the output stop could go into the judged commit. The
CI from a clean clone of 6756a4a with an empty home folder gave 16 passed
and 0 failed in 11 minutes 20 seconds at 6 threads, beside rel11s.

Every project check passed on the package, and each check's bad input
failed it. The figures that changed against run rel11 are given in the
following table. The others are those of Run 16.

=========================================  ==================  ==================
Figure                                     rel11               rel11s
=========================================  ==================  ==================
Setup, worst (func and bist, slow)         +0.082 ns           +0.374 ns
Hold, worst (shift, fast)                  +0.084 ns           +0.083 ns
Clock pin slew, typical                    128.7 ps            128.4 ps
Skew, slow: core_clk, scan_clk             0.612, 0.649 ns     0.611, 0.648 ns
Power, full load (sign-off)                95.22 mW            95.22 mW
Power, full / quarter / idle (core)        13.530 / 5.279 /    13.532 / 5.282 /
                                           1.664 mW            1.666 mW
Idle and quarter-load ratios               13.4%, 39.0%        13.4%, 39.0%
Cell area (sign-off)                       1,415,014 um2       1,415,047 um2
Bist run on the final netlist              2 BIST runs         4 BIST runs,
                                                               within 5,803 cycles
=========================================  ==================  ==================

The SRAM fault testbench was run by hand on rel11s's final netlist, built
with sign-off's gate-level build command of the run and
``tests/cases/bist_fault.sv`` added. BIST reported exactly the three macros
with a planted stuck-at cell as failing, each done within 5,785 core cycles,
and the eight others as passing.

5 Release bars
==============

With ``tb/pending`` empty, ``signoff run --release`` was run on the same
build (run rel11sr), in 48 minutes. Every group passed but the mutation
check, and the record check found every figure within 2% of rel11s's:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2849 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL kerrville_xpt (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The survivors are mutants 3, 5, 9, 16 and 26, as in runs rel and rel11. The
release bars are therefore still not met, for the reasons of Run 14 and
Run 16.

A run of the mutation check alone with ``patience = 4`` in the configuration
(run so_mut_pat4, not kept) left mutant 3 a survivor as before: the check's
proof and its analysis of the clock gate's test pin kept their limits of 20
and 40 seconds of processor time, so the setting does not reach them.

6 What was not checked
======================

The stage's view reads the frontier path about 0.11 ns under sign-off's
figure and the ``irq`` output 0.54 ns under it, so its aim is not sign-off's
slack. Placement, the clock trees and the routed repair still time with the
platform's via resistance and nominal capacitance. The sizing aim was not
tried at other values, and the quarter-load ratio was not worked on.

.. ----------------------------------------------------------------------------
.. 23-sram-clocks.rst    Release 1.3: SRAM clocks off the balanced tree
.. ----------------------------------------------------------------------------

================================================
Run 23: SRAM clocks off the balanced tree
================================================

The layout of the link reset mend (runs rel18 and rel19) missed both power
ratios, where release 1.2 met them. The project's power check read idle
standard-cell power at 15.3% of full load (1.962 of 12.813 mW) and
quarter-load core power at 40.5% (5.638 of 13.907 mW). This record gives
the cause, the trials on rel19's placement, the flow change that followed,
and the release run made from it. It also records why the mutation check
still misses its bar by one mutant.


1 Cause
=======

The clock tree ahead of the clock gates runs in every workload. Each cell of
the always-on core tree of rel19 was classed by the sinks that it reaches,
from the final netlist and the idle workload's instance report. The
following table gives the classes in idle.

==========================================  =====  ==========
Sinks reached                               Cells  Idle (mW)
==========================================  =====  ==========
Registers, clock gates and SRAMs (trunk)    14     0.411
SRAM clock pins only                        27     0.223
Ungated registers only                      25     0.107
Clock gates only                            9      0.095
Clock gates and SRAMs                       2      0.033
Registers and clock gates                   3      0.010
==========================================  =====  ==========

The tree builder balances each SRAM's ``A_CLK`` and ``A_BIST_CLK`` with the
registers. The clock gates beside the SRAMs get their clock early, by the
depth of the gated trees behind them, so the SRAM pins were reached by
branches of their own from far along the tree: chains of small buffers for
delay, and ``sg13g2_buf_8`` and ``sg13g2_buf_16`` cells on wires of several
hundred microns between the SRAMs of a pair. The flow then moved each
``A_CLK`` one level up, which left every ``A_BIST_CLK`` alone on a leaf
buffer of its own (seven cells, 0.090 mW). The 0.223 mW of SRAM branches
match the growth of the always-on core tree from release 1.2 (0.661 mW,
Run 11) to rel19 (0.880 mW).


2 Trials
========

Every trial rebuilt the layout from rel19's placement with 8 threads and
ran the power check and the clock tree check on the result. The following
table gives the trials in the order they were made. Setup is the ECO
stage's worst slack on parasitics extracted as sign-off extracts them.

=====  ===============================================  ===========  ============  ===========  ===========
Run    Change                                           Idle, q.     core_clk      ECO setup    Result
                                                        load         skew (slow)
=====  ===============================================  ===========  ============  ===========  ===========
rel19  the flow of release 1.3                          15.3, 40.5%  0.600 ns      +0.114 ns    ratios miss
cp1    ``A_BIST_CLK`` moved up with ``A_CLK``           14.9, 40.3%  not run       +0.080 ns    quarter
                                                                                                misses
cp2    tree built without the SRAM pins, which then     13.9, 39.3%  0.758 ns      +0.283 ns    skew fails
       take a delay chain from the nearest early
       net; irq register on a chain too
cp3    as cp2, chains aimed no earlier than the         --           --            -0.021 ns    ECO stopped
       latest register less the skew limit
cp4    as cp2, irq aimed later, one or two cells        13.9, 39.3%  0.688 ns      +0.190 ns    passes
       for the remainder of a chain
cp5    tree built with the SRAM pins, their branches    14.3, 39.8%  0.540 ns      +0.048 ns    passes,
       then removed and the chains hung                                                         kept
=====  ===============================================  ===========  ============  ===========  ===========

In cp2 the irq register, aimed 0.2 ns ahead of the mean at the placement
estimate, came out the earliest sink at 2.179 ns against 2.936 ns for the
latest register: its chain hung from a net 432 um away, and the estimate of
the tree's long wires ran 0.2 to 0.3 ns later than the routed figures. A
trial before cp2 had left the irq register on its branch, one level up as
before, and stopped in the ECO stage (setup -0.019 ns at ``irq``), because
the tree built without the SRAMs put that register behind the mean. In cp3
the latest register read 2.977 ns at the estimate before the chains were
hung and 3.204 ns after, at a register of the mirror's BIST collar, and
lifting all aims to that bound made the irq register late (setup -0.021 ns
at ``irq``). Three more trials were stopped at the clock tree stage: the
first chains, built from nominal delays, came out 0.1 to 0.6 ns late, one
chain alternated between two lengths, and in the first try of cp5 one SRAM's
chain hung from a net that its own wire slowed, which left the SRAM 0.24 ns
after its read register.

cp4 passed both checks, but the tree built without the SRAMs spread its
registers over 0.688 ns, 12 ps inside the skew limit, and it drew 0.18 mW
more at full load, which flattered both ratios. cp5 keeps the tree that the
builder makes with the SRAMs as sinks, as rel19 had it, and was kept.


3 The flow's change
===================

In ``flow/cts.tcl`` the irq register is still moved one level up its
branch, and that net is left to it. Then both clock pins of every SRAM leave
the tree, and each buffer left without loads is removed, up the branch. Each
SRAM takes its clock from the nearest net of the core tree ahead of the
gates that has room for a load and leaves time for at least one cell, through
a chain of delay cells placed at its clock pins. The chain is aimed 0.1 ns
ahead of the SRAM's earliest read register at the placement estimate.
After legalization each chain is measured and built again, scaled by the
ratio of its measured to its nominal delay, in up to four rounds. A chain of
a single buffer that is still late moves to the next source. In cp5 the
chains converged in three rounds, within 0.05 ns of their aims.

The following table compares cp5 with rel19 on the figures of the power
check at the typical corner.

======================================  ===============  ===============
Figure                                  rel19            cp5
======================================  ===============  ===============
Always-on core tree, cells              80               73 (20 of them
                                                         chain cells)
Always-on core tree, idle power         0.880 mW         0.716 mW
Always-on link tree, idle power         0.314 mW         0.313 mW
Idle standard-cell power                1.962 mW         1.801 mW
Quarter-load core power                 5.638 mW         5.457 mW
Full-load core power (cells)            13.907 (12.813)  13.716 (12.622)
Idle ratio (at most 15%)                15.3%            14.3%
Quarter-load ratio (at most 40%)        40.5%            39.8%
SRAM clock ahead of its read registers  0.03 to 0.41 ns  0.08 to 0.25 ns
======================================  ===============  ===============

The SRAM leads are the flow's final report at the slow corner, with the
derates.


4 Release run
=============

Run rel20 is ``make signoff`` from a clean clone of commit 997b2c4 with the
flow of cp5, 8 threads. It rebuilt cp5's layout (the clock tree database was
the same byte for byte) and ended with SIGNOFF FAIL on four faults:

.. code-block:: text

   ERROR gatesim, equiv, rtl, structure, crossings, power, ir
   FAIL  parasitics   0 of 3 items passed
   FAIL  drc          rule/M3Fil.c: 2 of 'Min. Metal3:filler space to Metal3 is 0.42 um'
                      at (1707.45, 961.60) in kerrville_xpt, (1707.84, 961.59) in kerrville_xpt
   FAIL  rebuilt      4 of 9 items passed

- Each cell of an SRAM clock chain had the name of the net that it drives.
  Verilog allows no instance and net of one name, so sign-off's reader of
  the final netlist stopped, and seven groups could not run. Its timer also
  left the 13 chain nets whose driver shared their name without parasitics.
  The cells now carry ``_clock_delay_`` in their names (commit ac226c5).
- The metal fill cuts a piece that breaks the filler width or space back to
  its largest rectangle, over the grid of the polygon's vertices. A piece
  with a hole around a short Metal3 wire got a rectangle over the hull's grid
  alone, which reached 0.21 um from the wire. The grid now takes the holes'
  vertices too (commit ac226c5). A probe of fill-to-metal spacing on every
  metal found the two markers on rel20's filled GDS and none on the same GDS
  filled again with the change.
- The committed package views were those of release 1.3. Run rel20's views
  were committed in f8cb388.

Run rel21, from a clean clone of f8cb388, was stopped in sign-off once the
first two faults were known. Run cp6 built the layout and the package views
from ac226c5: its clock tree database equals rel20's but for the chain
cells' names, its views equal rel20's, and sign-off's parasitics, equiv,
rtl, structure and crossings groups passed on it. Run rel22 is ``make
signoff`` from a clean clone of ac226c5.

Run rel22 rebuilt rel20's layout but for the chain cells' names, and ended
with SIGNOFF OPEN, every group passing but the mutation check:

.. code-block:: text

   SIGNOFF OPEN kerrville_xpt (not signed off): 29 passed; open: mutants;
   not applicable: frozen, levels, faults, record

Every project check passed and failed on its bad input. The following table
compares rel22 with rel19, the last release run of release 1.3.

============================================  ==================  ==================
Figure                                        rel19               rel22
============================================  ==================  ==================
Worst setup slack, every mode and corner      +0.331 ns           +0.277 ns
Worst hold slack, every mode and corner       +0.069 ns           +0.059 ns
core_clk insertion and skew, slow, own check  2.328 to 2.928 ns   2.388 to 2.928 ns
                                              (0.600)             (0.540)
Idle ratio, quarter-load ratio                15.3%, 40.5%        14.3%, 39.8%
Full-load power with the pads (sign-off)      95.58 mW            95.41 mW
Static drop, VDD (sign-off)                   0.117%              0.116%
Stuck-at test coverage, patterns              96.36%, 6,037       96.56%, 6,102
DRC markers, LVS items                        0, 26 of 26         0, 26 of 26
============================================  ==================  ==================

The worst hold path is now the BIST collar of connection map 3 into its
SRAM's ``A_BIST_ADDR[4]`` at the fast corner, where the SRAM's clock comes
from its chain.


5 Mutation check
================

The RTL and the bench are those of rel19, so the draw and its survivors are
the same: 25 of 30 caught, where 26 are needed. The mend of release 1.3
moved the received word of ``link_rx`` to the marker reset, and the draw,
which follows each expression's text, took that word's lost reset as
mutant 27 in place of a mutant of release 1.2 that the bench caught.

Mutant 27 removes the reset of link 12's received word, so after ``rst_n``
the word keeps what it held. The word reaches a port only through sample
bank 3, and only where a route from group 3 reads it. The core switches a
group on two to three link cycles before the link side's clock gate opens,
so the core can capture the held word for the slots before the link's first
load.
Those samples belong to the input frame in which the group came on. A route
from the group goes on air only after the group has been on for 2,112 link
cycles, checked at the read-ahead of output slot 0, so its first output
frame carries an input frame that began after the first load. No port can
see the mutant, and the check's proof and its analysis end on their limits
(40 s of processor time for the analysis, which ``patience`` does not
raise).

The other survivors are those of rel19 (``tb/pending`` gives each). Survivor
2 is one that the check's own rule sets aside, since it shows only when a
clock gate's test enable rises, but the check cannot decide it on this
design. The row now starts with ``tool:``, and the scan flush check of the
final netlist stands in for it. No test was added, because none of the five
survivors changes a port within what the Interface Specification fixes.


6 Unchecked
===========

The trials were judged by the project's power and clock tree checks and by
the ECO stage's own timing, and only rel20 and rel22 went through the whole
sign-off run. The fill-to-metal probe is no project check. The estimate that
aims the chains was not compared with routed arrivals beyond the figures
above.

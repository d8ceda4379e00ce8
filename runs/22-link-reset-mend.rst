.. ----------------------------------------------------------------------------
.. 22-link-reset-mend.rst    Release 1.3: link reset and frame sync mend
.. ----------------------------------------------------------------------------

===================================================
Run 22: release 1.3, link reset and frame sync mend
===================================================

Three faults of the RTL were found at the chip's ports against the
Kerrville-XPT Interface Specification (Design Review R24 to R26). A link reset
in a slot whose tick toggle was 1 cleared the toggle, so the core saw one more
slot tick, with slot index 0, at any moment. A ``link_in_fs`` at another
position brought the next tick about 21 link cycles after the last. Either
tick restarted the core period in progress, and when that cut a copy-forward
group, the read pointer had counted the group's reads and the write pointer
had not counted its writes, so every later write of that copy-forward took
an entry read one to three places further on. The false tick of a link reset
also ran the read-ahead of slot 0, whose swap decision took a waiting marker
while the link was in reset. Separately, a read-back asked for while a mirror
write waited for report FIFO room started at once and returned the row from
before that write.

The mend is in three RTL commits. In 238be43 the slot tick registers, the
frame counts and the received words are cleared by ``rst_n`` alone, through
the marker reset synchronizer, and their clock gates take that reset, so a
link reset clears only the lock and the loads. A copy-forward group reads
from the write pointer on, so a group that a cut period leaves unfinished is
read again in full, and a read-back waits behind a pending mirror write.
238be43 also spaced the ticks at least a slot apart, which dropped the first
tick of the frame that starts at a moved ``link_in_fs``: slot 0 of that frame,
which is no broken frame, was then never written into the banks, and the new
frame sync test saw the words of two frames before. 9b06985 keeps the early
tick, as before, and lets it cut the period in progress, which belongs to the
broken frame. The crossing entry for the slot number and the received words
now gives the reason that holds: the slot number is held from one tick to
the next, at least 22 link cycles apart, and the words change eight link
cycles after a tick and are captured in core cycles 26 to 29.

The ingress writes, the egress reads, the hold-frame count and the map
writer were checked against a cut period by reading the RTL. A cut lands at
core cycle 25 or later, after the swap decision of cycle 1, and leaves only
the broken slot's captures and staging words unfinished. The map writer
checks the port in every cycle, so a cut cannot make it take another
request's read data. No test cuts a period in the ingress writes or the
egress reads on their own.


1 Tests
=======

The bench gained four parts, each in an existing run, since sign-off takes at
most 12 runs (b1f6f85). The ``resets`` run puts 3 link resets 25.25, 25.75
and 26.25 link cycles after a slot boundary while a marker waits, reads
CORE_STATUS in each, and expects the swap at output frame 1 after the lock.
It then puts 8 link resets at output slots 2 to 13 inside the copy-forward
with 160 routes live, each followed by a swap. The ``marker`` run moves
``link_in_fs`` 6 times inside the copy-forward, each followed by a swap. The
``control`` run asks for a read-back while a mirror write waits for report
room. Every output word is checked but those of the output frame in which a
link reset is written and, for a moved frame sync, those of the output frame
in progress and the next one, which carry the broken input frame.

The same bench was run by sign-off's bench group on the RTL before the mend
(commit c1124b5) and after it:

==========  ============================================  ===============
Run         RTL of c1124b5                                RTL of 9b06985
==========  ============================================  ===============
resets      21 errors: CORE_STATUS 0x00300000 and         BENCH PASS
            0x00700000 in the link reset, then other
            routes' sources in slot 0 after a swap
marker      1,639 errors, other routes' sources in        BENCH PASS
            slot 0 after a swap
control     4 errors: CORE_STATUS[20] set while [19]      BENCH PASS
            is 1, the row before the write read back
others      9 runs pass                                   9 runs pass
==========  ============================================  ===============

On the old RTL the first lines of the three failing runs were:

.. code-block:: text

   ERROR at 468260.9 ns, command 389: read 10: expected status 0011 data 00420000 (mask 00620000), seen status 0011 data 00300000
   ERROR at 1149303.8 ns, command 878: output link 1 slot 0 frame 56: expected e300dc25, seen d0c0dd15 (0 frames after the swap)
   ERROR at 597563.9 ns, command 1023: read 10: expected status 0011 data 00080000 (mask 001800ff), seen status 0011 data 00181000

The bench's 12 runs take 22 s together, against the 40 s that sign-off
allows. The breaks were placed at positions where single breaks were seen to
hit the fault on the old RTL, and every part still failed there when the
whole run was shifted by 0 to 11 frames. Coverage rose to 98.8% of lines and
98.2% of branches.

The bad input of the pattern bench, a chain test with one unload bit
inverted, was written again from the placed netlist of the mended RTL
(03bec30): eight chains are one flop shorter, and the old file stopped the
bench in its preparation instead of failing it (CI clean clone of f593464).


2 Layout runs
=============

The layout was built again from the changed RTL with ``make signoff`` from
clean clones at 8 threads.

=======  =======  ====================================================================
Run      Commit   Result
=======  =======  ====================================================================
rel16    238be43  the ECO stage stopped: a clock driver already at ``sg13g2_buf_16``
                  stayed over the slew aim, and its sign-off extraction read -0.680 ns
                  on the path from ``rst_n`` to the ``spi_io[3]`` bond pad
rel17    b1f6f85  the ECO stage stopped after three clock slew rounds, with two leaf
                  drivers of one gated branch at 0.207 and 0.217 ns
rel18    290596e  through the package and sign-off, see below
rel19    cf809c3  the release run, see section 6
=======  =======  ====================================================================

rel16 was not pursued, since its RTL was replaced. In rel17 each round sized
the leaves over the aim, and the larger leaves slowed the net ahead of them,
so a sibling leaf passed the aim in the next round:

.. code-block:: text

   clock slew round 2: 3 clock drivers with a register pin over 0.2 ns or an SRAM pin over 0.5 ns
     clkbuf_leaf_2__000518_                                        0.207 sg13g2_inv_1 -> sg13g2_inv_2
   clock slew round 3: 3 clock drivers with a register pin over 0.2 ns or an SRAM pin over 0.5 ns
     clkbuf_leaf_1__000518_                                        0.208 sg13g2_inv_2 -> sg13g2_inv_4
     clkbuf_leaf_2__000518_                                        0.217 sg13g2_inv_2 -> sg13g2_inv_4

The stage now runs up to eight slew rounds (290596e). On rel18 it ended in
round 6 with 19 drivers sized up, and its worst setup on sign-off's
parasitics was +0.114 ns before and after.


3 Sign-off of rel18
===================

Sign-off passed 28 groups and failed two: the mutation check (section 4) and
the rebuilt check, whose committed package views were those of release 1.2.
The views and the layout picture were then committed from rel18 (cf809c3).
The main figures against release 1.2 are given in the following table.

=============================================  ===================  ===================
Figure                                         rel15 (1.2)          rel18 (1.3)
=============================================  ===================  ===================
Cells at synthesis (logic cells)               54,724 (50,172)      55,093 (50,550)
Setup, worst (func and bist, slow)             +0.374 ns            +0.331 ns
Hold, worst (every mode, fast)                 +0.083 ns            +0.069 ns
Clock pin slew, typical                        128.7 ps             128.6 ps
Slack, clocks, electrical, sdc items           78, 32, 37, 41       78, 32, 37, 41
Router markers, DRC markers                    0, 0                 0, 0
LVS                                            26 of 26             26 of 26
Power, full load (sign-off)                    95.22 mW             95.58 mW
IR drop, VDD and VSS (sign-off)                0.106%, 0.071%       0.117%, 0.072%
Gate-level simulation                          24 of 24             24 of 24
Mutants, all and control (both benches)        26 of 30, 16 of 20   25 of 30, 15 of 20
Stuck-at test coverage (collapsed)             96.47% (97.62%)      96.36% (97.66%)
Patterns, test time at 25 MHz                  6,169, 216.0 ms      6,037, 211.3 ms
=============================================  ===================  ===================

The worst setup path is the engine's ``step_q[0]`` to ``todo_q[0]``, and the
worst hold is in shift mode at the fast corner.

Every project check passed on the package but the power ratios (section
5), and every check failed on its bad input but the pattern bench, whose old
bad input the mended netlist no longer fits (section 1).


4 Mutants
=========

The draw comes from the RTL's text, and it moved with the mend. The main
bench and the SRAM fault bench catch 25 of 30 mutants over all modules,
where 26 are needed, and 15 of 20 in control logic (70% needed):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2691 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivor 2 (all): rtl/clock_gate.sv:18: u_core.u_link_datapath.gen_receive[0].receiver.word_gate.test_enable stuck at 0 at pin SCE of u_core.u_link_datapath.reader.gen_entry[9].entry_gate.u_cell
         note: survivor 4 (all): rtl/datapath_slot_sequencer.sv:47: u_core.u_link_datapath.sequencer.period_start inverted
         note: survivor 16 (all): rtl/report_fifo.sv:63: u_core.u_report_fifo.write stuck at 1 in 'write && write_pointer == POINTER_BITS'(i)', in the logic of u_core.u_report_fifo.g_entry[8].u_gate.enable
         note: survivor 25 (all): rtl/reset_sync.sv:15: u_core.u_marker_reset_sync.stage1 stuck at 1
         note: survivor 27 (all): rtl/link_rx.sv:36: u_core.u_link_datapath.gen_receive[12].receiver.word is never reset

Survivors 2, 4, 16 and 25 are survivors 3, 5, 16 and 26 of the earlier draw,
each tried with a test through the ports in Run 14. Survivor 27 is new: the
received word of link 12 loses its reset, which the mend moved from the link
reset to ``rst_n``. It was not tried with a test. By reasoning it changes no
port, since a word is loaded before any route can read it (an add whose
source group was off waits 2,112 link cycles), and the check's proof and its
analysis both ended on their processor time limits of 20 and 40 seconds
without a verdict. Mutant 9 is still caught by the SRAM fault bench alone,
so the main bench catches 24 of 30. The check stands in ``tb/pending``.


5 Power ratios
==============

The project's power check missed both ratios on rel18:

.. code-block:: text

   workload        cells (mW)  SRAMs (mW)  core (mW)  pads (mW)
   full_load           12.813       1.094     13.907     64.391
   quarter_load         5.300       0.338      5.638     26.126
   idle                 1.962       0.002      1.964     14.179

   idle standard-cell power         15.3% of full load (at most 15%)  missed
   quarter-load core power          40.5% of full load (at most 40%)  missed

Release 1.2's layout gave 13.4% and 39.0% (1.663 and 5.279 mW). The
check's instance report puts the difference in the clock tree ahead of the
gates, which runs in every workload. The core tree there has 80 cells and
draws 0.880 mW in idle, where Run 11 counted 58 cells and 0.661 mW on f2,
and the link tree's has 50 cells and 0.314 mW. Of these, 43 of the core
tree's cells and 36 of the link tree's drive a single load (0.220 and
0.169 mW): they are the delay that the tree builder puts ahead of shallow
branches to balance them against deep ones. The 19 drivers that the ECO
stage sized draw 45 uW in idle. The RTL change adds one ungated flop, the
link lock, and removes the copy-forward's read pointer, so the tree came out
larger from the new placement, not from the logic.

One trial (run ndr) built the trees of rel18's placement with double spacing
on half of their levels, to lower the coupling capacitance of the long
always-on nets. The ECO stage passed at +0.104 ns, and the ratios fell only
to 15.1% and 40.5% (idle 1.935, quarter load 5.612, full load 13.866 mW), so
the setting was not kept. The ratios stand in ``tb/pending``, and the power
check reports them as open.


6 Release run rel19
==================

``make signoff`` from a clean clone of cf809c3, the commit with the open
items in ``tb/pending`` and rel18's package views, took 81 minutes at 8
threads with an empty home folder. Its synthesized, final and package
netlists, DEF, parasitics and views equal rel18's byte for byte, it made the
same stuck-at patterns, and ``runs/signoff.csv`` came out the same. It ended
as follows:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 2523 s
   SIGNOFF OPEN kerrville_xpt (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   build/backend/signoff/report.json: the 12 package files that the run read match build/handoff/kerrville_xpt.manifest

Every project check passed and failed on its bad input, but the power
ratios, which the check reports as open (``OPEN  power_ratios: listed in
tb/pending``). The CI passed on the same commit in a clean clone (18 passed,
0 failed, 6 threads beside rel19).


7 What was not checked
======================

The kit's extra DRC rules, the stricter antenna deck and the SRAM fault
bench on the final netlist were run by hand on release 1.1's layout and were
not run again on rel18. A link reset asserted within the setup window of a
slot tick can still let that tick through with its correct slot, by
reasoning; no test aims at that edge. The bench is zero-delay, as before.

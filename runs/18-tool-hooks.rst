.. ----------------------------------------------------------------------------
.. 18-tool-hooks.rst    The layout tool's own commands in hooks, the BIST start bound
.. ----------------------------------------------------------------------------

=================================================================
Run 18: the layout tool's own commands in hooks, BIST start bound
=================================================================

The layout scripts in ``flow/`` are meant to keep to OpenROAD's commands, so
that the project can change its layout tool. Release 1.1 was built with a
few commands and options that only the layout tool has. This record moves
them out of ``flow/``, shows that the layout stays the same, and records a
new test that bounds the delay from a BIST write to the start of BIST, and a
second try of the mutant that the mutation check leaves undecided.

1 Commands outside OpenROAD
===========================

Every command at the start of a line in ``flow/``, ``scripts/`` and
``tests/cases/`` was looked up in OpenROAD (its ``info commands`` and each
command's ``help``), and every option of each command found there was held
against that command's usage. Apart from the project's own procedures, the
layout tool's own were these:

====================================  ====================  ======================================
Command or option                     Stage                 Use
====================================  ====================  ======================================
``align_tracks``                      floorplan             tracks in step with the rows
``global_placement -random_seed``     placement (twice)     the placer's draw, pinned
``report_failing_paths``              placement             late endpoints, a report only
``clock_tree_synthesis -max_skew``    clock trees           the skew bound and the slew aim of
and ``-max_slew``                                           the tree's buffers
``set_extraction_rules_file``         routing, ECO          estimates read the kit's extraction
                                                            rules
``repair_routed_timing``              routing               repair on extracted wires, with
                                                            routing in the loop
``extract_parasitics -for_timing``    routing (report)      the route stage's timing report
====================================  ====================  ======================================

Each of the first six is now a step procedure in ``flow/config.tcl``
(``align_tracks_to_rows``, ``place_globally``, ``report_late_endpoints``,
``build_clock_tree``, ``use_extraction_rules`` and
``repair_on_extracted_wires``), written in OpenROAD's commands. The layout
tool's versions, with the same arguments as before, stand in a hook file in
``tools/``, which the tools' make include names in ``LAYOUT_HOOKS`` and
``flow/config.tcl`` sources. The defaults leave out what OpenROAD lacks: no
track alignment, no seed, no skew bound or slew aim, a plain path report, and
no repair after detailed routing, so that the ECO stage is then the only
repair on extracted wires. OpenROAD cannot read the layout tool's
databases, so a trial on it has to run the flow from the start.

Run or1 did that from a clean clone of commit e1bd2c3: ``make place`` and
then ``make route`` with ``LAYOUT`` set to OpenROAD (``openroad -threads 8
-no_splash -exit``) and ``LAYOUT_HOOKS`` empty, on the same synthesized
netlist. The floorplan stage ran through (pad ring, SRAMs, keep-out, power
grid, scan flops) with the same die, core and utilization (52.8%), and the
placement stage ran through (scan chains of 873 and 874 flops, repair, the
trial global route with no overflow), in 12 minutes. Its timing estimate
after placement is far worse than the layout tool's: worst setup -1.279 ns
and total -1,164.6 ns, where rel11h's placement read +0.325 ns and 0, and
the design area is 2,065,416 um2 against 2,087,940. The clock tree stage
built the trees and then stopped on a crash inside OpenROAD's timer (signal
11 in its pin property lookup) where the stage reads the registers' clock
arrivals to balance the test clock muxes; this was not pursued, and routing
on OpenROAD was not reached. The defaults from the clock tree stage on have
therefore not been run.

The route stage's report now times on a SPEF that it writes and reads back,
as the final stage does, in place of the extraction option. That runs after
the database is written and changes no layout.

The layout stages after placement (clock trees, routing, ECO, final views
and GDS) now rerun when the hash of their inputs changes, as synthesis,
floorplan and placement already did; before, a new checkout made them run
again because of its files' dates. The package's rules still follow dates.

2 Same layout: run hk
=====================

Run hk built the chip from synthesis to the final views by ``make finish``
from a clean clone of commit 6f0f769 (the hooks), at 8 threads. Every file
that the layout stages wrote equals run rel11s's byte for byte: the
synthesized and placed netlists, the placement reports, the DEF after the
clock trees, routing and the ECO stage, the final DEF and the final netlist.
The route stage's summary, now timed on the written SPEF, equals rel11s's
line for line. In the same clone, touching every file of ``flow/``,
``tools/`` and the Makefile and calling ``make finish`` again rebuilt
nothing.

3 BIST start bound
==================

By the Kerrville-XPT Interface Specification, section 7, a host waits 1 us
after the BIST write before it polls BIST_STATUS, and BIST has begun by
then. No test bounded that delay, and the bench's wait for BIST done would
have ended at once on a stale done bit of the earlier BIST. Each BIST of the
bist and bist_fault runs now reads BIST_STATUS 99 link cycles (1.007 us)
after its write and expects bits [1:0] = 01, running and not done.

``tests/cases/bist_late.sv`` plants a late start: bound into the core
sequencer, with ``+bist_late`` it holds the datapath's idle flag, which the
sequencer waits for before it starts BIST, low for 2 us from each BIST
request. On a scratch bench of the RTL (the sign-off command's bench build
with the file added), the bist run failed at that read after the first two
writes, first with status 0 and then with the earlier BIST's done and pass
bits:

.. code-block:: text

   ERROR at 107819.6 ns, command 116: read 1d: expected status 0011 data 00000001 (mask 00000003), seen status 0011 data 00000000
   ERROR at 274609.9 ns, command 279: read 1d: expected status 0011 data 00000001 (mask 00000003), seen status 0011 data 00001ffe

The second stale read shows the weakness that the new read closes: without
it the bench took the earlier done bit as the end of the second BIST and
went on while BIST still ran, and later failed only on reports. Without the
fault the bist run and the bist_fault run (with ``+bist_fault``) passed on
the same scratch bench; the latter still found exactly the three planted
macros.

4 Mutant 3 tried again
======================

The mutation check was run alone on rel11s's build with the sign-off
command in hand (1.6d), as the machine's notes ask of every row that the
tool cannot serve (run mut2, ``--only mutants``, 4 minutes 43 seconds).
Mutant 3 is still a survivor, with mutants 5, 16 and 26, and the check gave
83.3% by the main bench, as in run rel11sr. The command's version is the
one that Run 17 used.

5 Run rel11h
============

Release 1.1 was built again and judged by ``make signoff`` from a clean clone
of commit e54ffc7 at 8 threads, with an empty home folder (run rel11h, 67
minutes). The commit holds the hooks, the content stamps and the BIST start
bound. The layout is rel11s's: the DEF after the clock trees, routing and the
ECO stage, the final DEF, the final netlist and the package's views equal
rel11s's byte for byte, and the final GDS differs only in the date fields of
its library header and its 305 cell headers (a record-by-record comparison).
The make log equals rel11s's line for line but for paths, the commit, the
hook file's name on the layout command lines and times. The run ended as
follows:

.. code-block:: text

   SIGNOFF PASS kerrville_xpt: 30 passed; not applicable: frozen, levels, faults, record
   build/backend/signoff/report.json: the 12 package files that the run read match build/handoff/kerrville_xpt.manifest

Every figure of the sign-off report is rel11s's but the RTL simulation's wall
time, so ``runs/signoff.csv`` did not change; every project check passed
with rel11s's figures, and each failed on its bad input. The bist run on the
final netlist reports BIST done within 5,827 core cycles, where rel11s's read
5,803: the figure is that of the first poll that sees done, and the new read
moves the polls. The SRAM fault testbench, run by hand on rel11h's final
netlist with sign-off's gate-level build command and
``tests/cases/bist_fault.sv`` added, reported exactly the three macros with a
planted stuck-at cell as failing, within 5,826 core cycles, and passed.

The CI from a clean clone of e54ffc7 with an empty home folder gave 16
passed and 0 failed in 10 minutes 46 seconds at 6 threads, beside rel11h.

The release bars were applied to the same build with ``tb/pending`` empty
(run rel11hr, ``signoff run --release``, 49 minutes). As in run rel11sr,
every group passed but the mutation check, and the record check found all 22
figures within 2%:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2924 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL kerrville_xpt (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The survivors are mutants 3, 5, 9, 16 and 26, as before: the new read does
not catch mutant 5, which makes BIST begin sooner, not later.

6 Other changes
===============

The four-state reset, idle-SRAM and scan flush checks repeated one argument
parser of 20 lines each; it now stands once in
``scripts/simulation_files.py``. In run hk's clone, ``make
check-four-state-reset check-idle-srams check-scan-flush`` passed and each
of the three failed on its bad input, as before. The CI of section 5 ran
before this change; the CI of the last commit is in section 8.

One run record quoted a warning of the layout tool's tree builder; the line
now stands in the tools' Log excerpts, and the record gives its content.

7 What was not checked
======================

The OpenROAD defaults of the clock tree and routing steps were not run
(run or1 stopped in the clock tree stage), and or1's crash was not reduced
to a test case. The package's
rules still rebuild by date. The scan chain walk of the package script and of
the floorplan check were left apart on purpose: the check should not share
code with the flow that it checks. The corner library lists of the clock tree
to final stages and of the package's timing script, and the two round loops
of the ECO stage, were not merged, since either merge would rebuild the
layout or the package of the release.

8 CI and a stricter antenna deck
================================

The CI from a clean clone of commit b7b5891 (the records of this run, after
the checks' shared parser) with an empty home folder gave 16 passed and 0
failed in 9 minutes 52 seconds at 8 threads, and again from a clean clone of
commit 72f0afb (after run or1's records) in 9 minutes 23 seconds.

The sign-off command's notes on closing warn that sign-off does not see
antenna faults on nets into the SRAMs, whose abstracts have no antenna
values, and that the kit's antenna deck passes most of them, since it counts
a diode that only a higher metal joins. They give a stricter copy of that
deck, made at run time by three substitutions, and allow a ratio up to 220
against the limit of 200. That copy was run by hand on rel11h's final GDS
with the kit's KLayout set-up (40 minutes on one core, 5 GB): every rule
from Ant.a to Ant.i ran, on layers read with their polygons, and the report
holds no marker in any of its 31 categories. The copy was not seen to fail
on a bad input, so this is a reading of the release, not a check of the
project, and it is not part of ``make signoff``.

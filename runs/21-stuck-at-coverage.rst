.. ----------------------------------------------------------------------------
.. 21-stuck-at-coverage.rst    Stuck-at coverage past the target
.. ----------------------------------------------------------------------------

=========================================
Run 21: stuck-at coverage past the target
=========================================

Release 1.2 left the stuck-at test coverage at 91.43% (run rel12, Run 20),
under the specification's 95%. Three attempts at the pattern generator, none
at the design, took it to 96.47% on the same final netlist. Each attempt
answers one of the groups that Run 20 found, and the following table
compares the classes before and after, in uncollapsed faults.

=====  ================================  =========  =========  =========
Class  Name                              rel12      atpg3      Change
=====  ================================  =========  =========  =========
DS     detected by simulation            390,688    408,230    +17,542
DI     detected by implication           80,599     88,826     +8,227
UU     unused                            1,330      1,330      0
UT     tied                              3,899      3,899      0
UB     blocked                           0          0          0
UR     redundant                         378        612        +234
AU     ATPG-untestable                   41,681     18,162     -23,519
AB     aborted                           2,497      13         -2,484
all                                      521,072    521,072
=====  ================================  =========  =========  =========

Run atpg3 is the generator of commit 4e85c9a on the final netlist of rel12
(``build/handoff/kerrville_xpt.v``) with its scan order, seed 1 and 8
threads, in 662 seconds. The fault coverage is 95.39% (96.29% collapsed) and
the test coverage 96.47% (97.62% collapsed). The test has 6,169 patterns:
two chain tests, 6,166 capture patterns and one reset pattern, which take
5,398,749 cycles of 40 ns, 216.0 ms at 25 MHz.


1 Chain test given twice
========================

A flop whose scan enable pin is stuck at 0 takes its functional input while
it shifts. The one-capture model cannot see this, and the chain test did not
see it either. The chain test was simulated from an unknown state, and the
unload that followed overlapped a load whose bits it took as unknown, so the
functional input of such a flop was unknown in nearly every cycle.

The chain test is now applied twice, as patterns 0 and 1, with no capture
cycle between. After the first pass every flop holds a known value, so in the
second pass the functional input of a flop is known and the faulty flop
shifts a different sequence. The simulation covers both passes and the unload
that follows them, with each fault present. This moved 8,227 faults from AU
to DI: 6,281 scan enable pins stuck at 0, 1,942 faults on the buffers and
inverters of the ``scan_en`` distribution, and the select pins of four scan
output muxes stuck at 0. The ``shift only`` group of AU fell from 10,377 to 2,142 faults. The
second chain test adds 874 shift cycles to the test.


2 Reset pattern
===============

The holds keep ``rst_n`` at 1, so a clear pin stuck at its inactive value
gave no failure in any capture pattern. In test mode the reset synchronizers'
bypass muxes take ``rst_n`` straight to every clear, so a reset pattern needs
no new cell. It loads 1 into every flop that ``rst_n`` clears, pulses
``rst_n`` low with ``scan_clk`` held low, strobes the outputs and unloads,
as the Kerrville-XPT Interface Specification, section 8.2, now gives. The
pulse clears 11,822 flops. The other 2,151 flops have their clear tied
inactive and keep their loaded values. No flop has a preset.

The reset pattern detects 16,448 faults that no capture pattern detects:
11,822 clear pins stuck at 1, 4,608 input and output pins of the reset
distribution's buffers stuck at 1, and 18 on its inverters and gates.
The ``test hold`` group of AU fell from 16,613 to 178 faults.


3 Second proof for aborted faults
=================================

A proof that ended at 1,000 conflicts left its fault aborted. Those faults
are now simulated again on every pattern made after them, and the rest get a
second proof at 20,000 conflicts. Of the 1,859 collapsed faults retried, 1,846
were settled. In uncollapsed faults, 1,094 of the 2,497 AB faults were
detected, 1,156 were proved untestable under the holds and 234 redundant, and
13 stayed aborted.


4 Checks
========

The serial pattern bench ran patterns 0 to 63 and 6,153 to 6,168 of atpg3 on
the final netlist, the reset pattern among them. Of 1,106,476 strobes
compared, none differed, and 13,648 were masked. The planted-fault check now
draws two more detected faults from those named in the reset pattern, since
these carry the shift flag and the main draw leaves them out. On atpg3 all
22 detected faults failed at the pattern and strobes named, and both
redundant faults passed.

.. code-block:: text

   fault_307440     DS    6137-6168     6168      8     6s  agrees: fails pattern 6168 at the 8 named strobes
   fault_426726     DS    6137-6168     6168      1     5s  agrees: fails pattern 6168 at the 1 named strobes
   PASS  pattern_bench planted faults: 22 of 22 detected faults fail as named, 2 of 2 redundant faults pass, fault-free netlist agrees

The reset pattern's expected values were also worked out apart from the
generator, by a separate three-valued evaluation of every flop's clear cone
in the netlist (a scratch script, not committed), and agreed on every load,
strobe and unload bit. A copy of the bench that leaves ``rst_n`` high ran
patterns 6,166 to 6,168 of rel13 with 11,824 mismatches, all in the reset
pattern, where the bench itself finds none, so the bench does see the pulse.
Five more faults named in the reset pattern, picked by hand, failed as
named.

The new DI faults are outside the planted-fault check, which runs only DS
faults. Six of them were drawn with a fixed seed from the faults that moved
from AU to DI (three scan enable pins stuck at 0 and three buffers of the
``scan_en`` distribution), planted one at a time, and run through patterns 0
to 63 by hand. Each failed in the chain tests' unloads, with between 19,900
and 25,714 strobes showing a known value opposite to the expected one.


5 Determinism
=============

Run atpg4 repeated atpg3 with 4 threads in place of 8, in 958 seconds. The
pattern file and the fault list were the same line for line, but for the
comment that names the thread count, and so were the classes of the report.
The generator of commit 4e85c9a is therefore independent of the thread count
on this netlist, as far as these two counts show.


6 What stays untestable
=======================

The AU faults left come from the causes of the following table.

==================================  ========  ================================================
Cause                               Faults    What would recover it
==================================  ========  ================================================
SRAM inputs only                    11,241    an XOR observe tree over each macro's input
                                              pins into one scan flop a macro, about 1,550
                                              XOR2 cells and 11 flops (Run 20)
unknown (X)                         2,964     cones that the SRAM outputs make unknown,
                                              recovered with the next group
behind SRAM outputs                 1,525     a test-mode bypass from write data to read
                                              data, 320 mux2 cells (Run 20)
shift only (``scan_en``)            2,142     not analysed further
test hold                           178       not analysed further
redundancy proof aborted            60        no verdict on redundancy
unstrobed pad input                 30        the ``link_out_clk`` path
functional clock                    22        functional inputs of the test clock muxes
==================================  ========  ================================================

The unknown group grew from 1,834 because part of the retried faults proved
untestable only with the SRAM outputs free. These groups need cells and are
left to a later layout release.


7 Release build
===============

Run rel13 is ``make signoff`` from a clean clone of commit d843853 with an
empty HOME and 8 threads, in 67 minutes. It rebuilt the chip, made the same
patterns as atpg3 byte for byte, and gave SIGNOFF PASS in 30 groups, and
every project check passed and failed on its bad input but one. The test
coverage check could not read the generator's report, whose pattern count
line had a new label, and so failed as a check that cannot run:

.. code-block:: text

   FAIL  test_coverage: cannot read the report (no pattern count in build/handoff_work/atpg/report.txt)

Commit 2edf6b8 reads the new label, and its bad input follows it. Run rel14
is the same build from a clean clone of that commit, in 77 minutes. It made
the same patterns and fault list again, gave SIGNOFF PASS in 30 groups, and
every project check passed and failed on its bad input.

.. code-block:: text

   SIGNOFF PASS kerrville_xpt: 30 passed; not applicable: frozen, levels, faults, record
   PASS  test_coverage: stuck-at test coverage 96.47% uncollapsed, 97.62% collapsed with 6169 patterns, target 95%
   PASS  pattern_bench: 80 patterns, 1106476 strobes compared and 13648 masked, no mismatch
   PASS  pattern_bench planted faults: 22 of 22 detected faults fail as named, 2 of 2 redundant faults pass, fault-free netlist agrees
   test_coverage failed on its bad input, as it must
   pattern_bench failed on its bad input, as it must

The fault report of rel14 is committed as ``handoff/kerrville_xpt.faults.rpt``.
In both runs the final netlist and DEF equal rel11v's byte for byte. The GDS has
the same size and differs in 1,830 bytes, all in the date fields of its
library and structure header records. The committed text views equal the
built ones, and ``runs/signoff.csv`` did not change. A CI run from a clean
clone of commit d843853 with an empty HOME and 6 threads, beside rel13,
passed 18 steps with none failed in 12.5 minutes, of which pattern
generation took 160 seconds and the short planted-fault check 11. On commit
3dd6cc4, after the fix and the records, the CI passed 18 steps with none
failed in 10 minutes with 8 threads on an unloaded machine (pattern
generation 104 seconds), near its 11 minutes before the patterns.

Two later commits join code that was written twice, with no change of
behaviour. Commit a585223 gives the generator one routine for dropping the
faults that new patterns detect. Run atpg5, its generator on the final
netlist with 8 threads in 599 seconds, made the same patterns, fault list
and report classes as rel14. Commit 2a78f3a lets the bench's capture cycle
and reset procedure share their input and strobe tasks. On rel14's patterns
the bench again ran 80 patterns with no mismatch, 22 of 22 planted faults
failed as named, both bad inputs failed, and the copy without the ``rst_n``
pulse again showed 11,824 mismatches. The CI passed 18 steps with none
failed on commit 2a78f3a, in 10.6 minutes with 8 threads.

Run rel15 is ``make signoff`` from a clean clone of commit 523c586, which
holds both, with an empty HOME and 8 threads, in 72 minutes. It gave the
same verdicts as rel14: SIGNOFF PASS in 30 groups, every project check
passed and failed on its bad input, the same patterns and fault list, and
the same sign-off figures. Its final netlist and DEF again equal rel11v's,
and its GDS differs from rel11v's only in header dates. The committed fault
report is that of rel15, which differs from rel14's only in its run
times.


8 Mutant 3 tried again
======================

The mutation check was run alone on a clean clone of commit d843853 (run
mut4, ``--only mutants``, 6 minutes 31 seconds), with sign-off version 1.6d
as before. Mutants 3, 5, 16 and 26 survived, the same four as in runs mut2
and mut3, so the item stays open as the README words it, with the scan flush
standing in for mutant 3 (Run 19).

.. code-block:: text

   note: survivor 3 (all): rtl/clock_gate.sv:18: u_core.u_link_datapath.gen_receive[0].receiver.word_gate.test_enable stuck at 0 at pin SCE of u_core.u_link_datapath.reader.gen_entry[9].entry_gate.u_cell


9 Not checked
=============

The recovery time of ``rst_n`` in the reset procedure is not timed by
sign-off, whose test modes hold ``rst_n`` at 1. The procedure leaves 35 ns
from the release to the next ``scan_clk`` edge. The bench is zero-delay, the
STIL file was checked only by its writer's own consistency checks, and
transition faults were not generated, as in Run 20.

.. ----------------------------------------------------------------------------
.. 24-marker-release-test.rst    Release 1.4: the mutation check met again
.. ----------------------------------------------------------------------------

==============================================
Run 24: a marker test across the rst_n release
==============================================

Release 1.4 (run rel22, Run 23) met the power ratios again but left the
sign-off mutation check one mutant short: 25 of 30 caught over all modules,
where 26 are needed. This record gives the cause, the test that closes the
gap, a weakness that the same test found by a probe, and the release run made
with it.


1 Cause
=======

The mutation check draws its 30 mutants from the text of each expression.
The mend of release 1.3 (Run 22) changed the text of ``link_rx``, and the
draw took the lost reset of link 12's received word as mutant 27 in place
of a mutant of release 1.2 that the bench caught. The RTL and the bench of
rel22 therefore caught one mutant fewer than release 1.2, with the same
survivors as before besides mutant 27.


2 The tool row tried again
==========================

The row in ``tb/pending`` started with ``tool:`` for survivor 2, which the
check's own rule sets aside but whose analysis ended on its time limit. The
sign-off command on the machine is still version 1.6d. Run m24 is the
mutation check alone on commit 0038832 (8 cores, 357 s): 25 of 30, the same
five survivors, and survivor 2 still undecided. The tool's limit stands as
Run 23 gave it.


3 The test
==========

The five survivors were read again against the Interface Specification.
Mutant 25 holds the first stage of the marker reset synchronizer at 1, so
the marker flops leave reset at the first rising edge of the link clock
after the release of ``rst_n`` instead of the second, and take the
``field_marker`` sample of edge 2 as their first. With the pin high from
before the release to edge 2 and low from edge 3 on, the mutant makes a
marker event at edge 3 that the RTL does not make. The earlier test of this
case (Run 10) found the event dropped, because it reaches the core during
its clearing sweep.

The Interface Specification, section 6, has the link domain leave reset at
the second rising edge of its own clock after the release, and section 2.4
makes a marker event only from a 0 sample followed by a 1 sample. Section
3.5 lets the link clock stop. The ``rst_n`` step of the ``resets`` run now
stops the link clock in its low phase after edge 2, with ``field_marker``
falling at the same time, waits until SPI_STATUS shows the core and the link
ready, reads CORE_STATUS, restarts the clock and reads CORE_STATUS again 16
edges later. No read may show bit 17 (swap pending). The bench's new
``LINK_CLOCK`` command restarts the clock, and fails unless at least 400
edges come before the next ``link_in_fs``, since a pending marker event is
consumed at the first frame after the lock. In this run 979 edges come
before it; with 2,048 asked for, the command failed as it should:

.. code-block:: text

   ERROR at 289120.4 ns, command 239: the link clock restarts 979 edges before a frame sync, 2048 wanted
   BENCH FAIL (1 errors)

The bench of rel22's mutated design, built again with the new bench, gives
the following results for the ``resets`` run.

=================  ====================================================================================
Design             Result
=================  ====================================================================================
RTL                BENCH PASS
no mutant          BENCH PASS
mutant 25          ``read 10: expected status 0011 data 00000000 (mask 00020000), seen ... 00020000``,
                   BENCH FAIL
=================  ====================================================================================

Run m26 is the sign-off bench, coverage and mutation checks alone on commit
416dd37 (8 cores): every bench run passed (27 s of the 40 s allowed),
coverage 98.8% of lines and 98.2% of branches, and 26 of 30 mutants caught
over all modules (86.7%) and 15 of 20 in control logic (75%). Mutant 25 is
caught by the ``resets`` run. The survivors are 2, 4, 16 and 27, whose
causes Run 23 gives. By the main bench alone, which is what binds at a
release, the check catches 25 of 30 (83.3%), because mutant 9 is caught
only by the SRAM fault bench.


4 A weakness found by a probe
=============================

A scratch copy of the bench (not committed) kept ``field_marker`` high
through the stop of the link clock and until 16 edges after its restart. The
RTL, with no mutant, then shows CORE_STATUS[17] = 1:

.. code-block:: text

   ERROR at 290076.4 ns, command 240: read 10: expected status 0011 data 00000000 (mask 00020000), seen status 0011 data 00020000

The marker flops clear to 0 in reset, so a pin that is high at the first
sample after the release counts as a rising edge, although no 0 was sampled
after the reset. With the link clock running, that event reaches the core
during its clearing sweep and is dropped, as section 6 of the Interface
Specification allows. Only when the link clock stops for the whole sweep
(about 4.5 us) right after the link domain leaves reset does the event
arrive afterwards and wait for the first frame after the lock. The RTL was
not changed, since the chip's behaviour at its ports stays as release 1.3
made it; the README lists the weakness, and no committed test covers it.


5 Release run
=============

Run rel24 is ``make signoff`` from a clean clone of commit 416dd37, with 8
threads (63 minutes). No RTL, constraint or flow file changed after rel22,
and the run rebuilt rel22's layout: its GDS equals rel22's in every record
but the dates of its libraries and cells, and its DEF, netlists, abstract,
timing models, parasitics, STIL file and layout picture are byte for byte
rel22's. Its fault report differs only in the pattern generator's run times,
and is committed in place of rel22's. The results are given in the following table.

======================================  ====================================================
Item                                    rel24
======================================  ====================================================
Sign-off                                SIGNOFF PASS, 30 passed, 4 not applicable (frozen,
                                        levels, faults, record)
Mutation check                          26 of 30 over all modules (86.7%), 15 of 20 in
                                        control logic (75%); 25 of 30 by the main bench
Other sign-off figures                  equal to rel22's (report compared figure by figure;
                                        only the mutation figure and the RTL simulation
                                        time differ)
Project checks                          every one passed, with the same result lines as
                                        rel22, and failed on its bad input (13 of 13)
Package against the manifest            the 12 files that sign-off read match
======================================  ====================================================

Excerpt of the sign-off log of rel24:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2359 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS kerrville_xpt: 30 passed; not applicable: frozen, levels, faults, record

The figures of the README and the integration notes now name rel24.


6 Checks by hand on rel24's package
===================================

Two checks that ``make signoff`` does not run were made by hand on the
package of rel24, because the layout had changed since they were last made
(release 1.1). Run xdrc4 is ``signoff run --only drc`` in the clean clone of
rel24 with the kit's extra rules turned on in its configuration (not
committed), 8 cores, 61 minutes: the DRC ran 863 KLayout rules and density,
found no marker, and noted the 1,263 markers where a bond pad meets its I/O
cell, which it does not count. Run ant4 is the stricter copy of the kit's
antenna deck from the sign-off command's notes on closing, run with KLayout
on rel24's sealed GDS (one core, 29 minutes): rules Ant.a to Ant.i ran, and
the report holds no marker in any of its 31 categories. Neither is a project
check; the SRAM fault bench on the final netlist was not repeated.

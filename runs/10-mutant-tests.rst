.. ----------------------------------------------------------------------------
.. 10-mutant-tests.rst    Tests for the surviving mutants and shorter runs
.. ----------------------------------------------------------------------------

=========================================
Run 10: tests for the surviving mutants
=========================================

At commit df502f1 the sign-off mutation check caught 24 of 30 mutants over
all modules, where 26 are needed, and 16 of 20 in control logic, where 14 are
needed. Each of the six survivors over all modules was given a test through
the chip's ports. The RTL and the draw were not changed. One survivor is now
caught, and the other five change no port where the Kerrville-XPT Interface
Specification fixes its value. They stay open in the testbench's pending list
with the test that was tried.

The survivors and the tests are listed in the following table.

======  ==========================================  ============  ===========================================  ========
Mutant  Change                                      Run           Test added                                   Result
======  ==========================================  ============  ===========================================  ========
29      chain end of link output 15 inverted at     power_up      zeros shifted in at every link input for     caught
        the scan-out select                                       1,024 cycles, then every link output must
                                                                  read 0 for 64 cycles
3       test enable of reader entry 9's clock gate  power_up      the same shift test                          survived
        stuck at 0
5       slot sequencer's period start inverted      bist          BIST after a core reset inside a link        survived
                                                                  reset, with no slot tick in the core
9       command-change term of the clock enable of  bist_fault    stuck-at cells in three macros, in a second  caught
        connection map 3's BIST collar inverted                   bench (see below)
16      entry 8 of the report FIFO loaded without   control       a refused mirror write and a take meet the   survived
        a push                                                    full FIFO, and every report after them is
                                                                  read back
26      marker reset synchronizer's first stage     resets        field_marker held high through the rst_n     survived
        stuck at 1                                                release, then no swap may be pending
======  ==========================================  ============  ===========================================  ========

Mutant 3 acts only with scan_en high, where every link output carries a scan
chain end, which the RTL ties low, so no port shows the reader's state. In a
stitched netlist the same fault breaks a chain, which the scan flush check
sees. Mutant 5 keeps the slot period active after cycle 35 and loads the slot
two or three cycles before the period starts, in cycles where nothing is
scheduled. Mutant 16 needs a push into a full FIFO, which the engine never
makes, because a take starts only with room for five reports and a mirror
write only with room for one. Mutant 26 releases the marker flops one link
edge early after rst_n. The one extra marker event this allows comes within
three link cycles of the release, while the clearing sweep drops every marker
event.

Mutant 9 leaves connection map 3 untested by BIST, which shows only when the
macro has a faulty cell. The bench may not reach into the design, and the
sign-off design check refused a deposit into the macro model's array:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/kerrville_xpt_tb.sv:138 dut.u_core

A flat netlist names the macro ``\u_core.u_link_datapath.gen_map[3].connection_map.g_512x16.u_macro``
under the top, so a hierarchical path of the RTL would not resolve there
either. ``tests/cases/bist_fault.sv`` instead binds a stuck-at cell into
every macro of the three kinds and arms the one whose instance path matches,
while BIST owns the macro. The ``bist_fault`` case then expects exactly the
pass bits of sample bank 1, connection map 3 and the occupancy mirror to
clear. It runs as a second bench of the sign-off configuration
(``[[extra_bench]]``), which counts for the coverage and mutation checks but
not at a release. Its results are given in the following table.

=========================================  ===========  ==============================================
Simulation                                 Result       Note
=========================================  ===========  ==============================================
Verilator, RTL                             BENCH PASS   three FAIL lines, the other eight pass
Simulator, RTL                             BENCH PASS   the same
Simulator, synthesized netlist             BENCH PASS   the same
Simulator, final netlist                   BENCH PASS   the same
Verilator, mutated RTL with mutant 9       BENCH FAIL   map 3 passes: "BIST pass bits 3fd, expected 37d"
=========================================  ===========  ==============================================

The netlists were those of the backend build of 2026-12-20 (synthesis at
13:54, final netlist at 13:57). Verilator was not tried on a netlist. The bist
run now prints one line per macro, and on that final netlist all 11 passed:

.. code-block:: text

   BIST u_core.u_link_datapath.gen_bank[0].sample_bank pass, done within 5786 core cycles
   BIST u_core.u_link_datapath.gen_map[3].connection_map pass, done within 5786 core cycles
   BIST u_core.u_path_engine.u_mirror pass, done within 5786 core cycles

The shift test also passed on both netlists in the simulator. It first ended the idle
run; on the final netlist of layout f4 the shift left the BIST collars'
enables unknown, which the project's idle SRAM check counted as 10 enabled
macro cycles in the idle workload, so the test was moved to the end of the
two power-up runs (commit 262d273), and the idle workload again holds only
clocked links and no routes. Every run of the bench
passed in the simulator on the RTL.

Shorter runs
============

The full-load run now ends at the end of its power window, and its BIST with
1,024 routes live was dropped. The bist run starts BIST while every link sends
a routed word instead, which keeps the coverage of the link transmitter's
hold. The longest run fell from 1.90 to 1.77 ms of simulated time, while the new
tests add about as much to the idle, bist and control runs. The power
windows are unchanged (full load 1,634,475 to 1,772,430 ns), and so are the
figures: 4 place cycles, 105 repack cycles, a salvo of 62,124 cycles at most
and a latency of exactly one frame. Each run's watchdog is now about twice its
simulated time, so the two mutants that stalled a run fail after about 12 s
instead of at the check's time limit. The mutation check takes its threads
from the command line (``-j``) alone. Neither design.json nor the
configuration has a key for them.

The figures before and after are given in the following table. The later
figures are from commit 586f867. CI time is that of
``signoff run --only lock,design,bench,coverage,mutants`` at ``-j 6``.

=====================================  ================  ================
Figure                                 df502f1           586f867
=====================================  ================  ================
Mutants caught, all modules            24 of 30          25 of 30
Mutants caught, control logic          16 of 20          16 of 20
Lines covered                          98.594%           98.594%
Branches covered                       97.138%           97.674%
Simulated time of all runs             6.16 ms           6.17 ms
Longest run (full load)                1.90 ms           1.77 ms
CI groups, wall time                   9 min 7 s         7 min 46 s
Of that, mutants                       546 s             1,094 s at -j 2
=====================================  ================  ================

The CI groups after the change were first not timed at ``-j 6``, because
the machine was held for a whole sign-off run, and the mutants group alone
took 1,094 s at ``-j 2``. The later figure of 7 min 46 s is that of
``.ci/run`` from a clean clone of commit ffa62ff at ``CI_THREADS=6``, with
the SRAM fault bench counted as a second bench; the whole of ``.ci/run``
then took 11 min 7 s. The two mutants that
used to stall a run (95 and 105, both in the control draw) are now caught by
a failing run.

With the fault bench added as a second bench, the mutation check caught 26 of
30 over all modules (86.7%) and 16 of 20 in control logic, and passed; the
design's own bench alone catches 25 of 30 (83.3%), which is what binds at a
release. The survivors are 3, 5, 16 and 26 over all modules:

.. code-block:: text

   note: all: 83.3% by the design's own bench alone, which is what binds at a release
   note: control: 80.0% by the design's own bench alone, which is what binds at a release

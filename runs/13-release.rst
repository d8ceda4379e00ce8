.. ----------------------------------------------------------------------------
.. 13-release.rst    Release run rel: make signoff from a clean clone
.. ----------------------------------------------------------------------------

==============================
Run rel: release 1.0 sign-off
==============================

Run rel is ``make signoff`` from a clean clone of commit ebe8aa4, at the
default 8 threads. It rebuilt the chip from synthesis to the filled GDS in 12
minutes, built the integration package in 4, ran the whole sign-off command
with ``--record`` on the package's GDS, DEF and synthesized netlist in 47, and
then the project's checks. Its layout is the same as layout f6 of run record
12: the eight committed package views matched the rebuilt ones byte for byte,
and sign-off's rebuilt check passed.

1 Sign-off verdict
==================

Every group of the whole run passed:

.. code-block:: text

   PASS  lock 2/2, rebuilt 8/8, design 14/14, size 2/2, structure 7/7, bench 18/18,
         placement 3/3, antenna 1/1, crossings 14/14, grid 11/11, equiv 6/6,
         coverage 3/3, parasitics 3/3, electrical 28/28, corners 15/15, slack 60/60,
         clocks 27/27, constrained 26/26, exceptions 3/3, sdc 32/32, macros 15/15,
         routing 6/6, rtl 6/6, power 6/6, gatesim 24/24, ir 2/2, drc 3/3, lvs 26/26,
         mutants 2/2, goals 6/6
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kerrville_xpt: 30 passed; not applicable: frozen, levels, faults, record

The mutation check passed at 26 of 30 over all modules (86.7%) and 16 of 20
in control logic (80%) with the SRAM fault bench counted as a second bench.
The main bench alone catches 25 of 30 (83.3%), and only the main bench counts
at a release, so the release bars are not met (section 5).

2 Worst paths
=============

The worst setup and hold path of each mode, at the corner where it is worst,
is given in the following table, as the run's slack items name them. The bist
mode uses the functional constraints and gives the same paths as func.

=====  =====  ======  =========  ====================================================================
Mode   Check  Corner  Slack      Path
=====  =====  ======  =========  ====================================================================
func   setup  slow    +0.300 ns  ``u_path_engine.u_mirror.read_data[11]`` to the clock gate of
                                 ``u_frontier.g_need[2]``
func   hold   fast    +0.088 ns  ``u_path_engine.u_mirror.read_data[4]`` to
                                 ``u_path_engine.mirror_read_value[4]``
shift  setup  slow    +15.52 ns  ``scan_lockup_15_1`` to ``gen_transmit[2].transmitter.shift[20]``
                                 (scan input)
shift  hold   fast    +0.063 ns  ``u_report_fifo.g_entry[12].value[9]`` to
                                 ``u_occupancy.g_middle[14].tag_bits[187]`` (scan input)
bist   setup  slow    +0.300 ns  as func
bist   hold   fast    +0.088 ns  as func
=====  =====  ======  =========  ====================================================================

3 Project checks
================

The project's checks on the package's final netlist, database and typical
parasitics all passed, and each of them failed on its bad input:

.. code-block:: text

   PASS  power_ratios: idle 13.3% (cells), quarter load 37.9% (core)
   PASS  gating_share: 99.4% of 13973 flip-flops behind a clock gate (target at least 90%)
   PASS  idle_srams: all 11 macros disabled (A_MEN and A_BIST_MEN 0) for 9460 core cycles after the clearing sweep of the idle run
   PASS  four_state_reset: irq, spi_io, link_out_fs, link_out_data and link_out_clk known from the end of the clearing sweep for two frames, from unknown flops and memories
   PASS  scan_flush: 16 chains of 873 to 874 flip-flops shift 0011 and a marker from link_in_data to link_out_data intact
   PASS  utilization: 52.8% of the core less the keep-out (starting target 53% +- 1)
   PASS  clock_tree: insertion delay at most 3.5 ns and skew within 0.7 ns, slow and fast, func and shift

The clock tree figures at the slow corner are core_clk 2.06 to 2.72 ns (skew
0.659 ns), link_in_clk 1.98 to 2.21 ns (0.223), spi_sclk 1.22 to 1.30 ns
(0.074) and scan_clk in shift mode 2.26 to 2.92 ns (0.659). The scan chains
are chains 0 to 15 from ``link_in_data[k]`` to ``link_out_data[k]``, of 873
flops (chains 0 to 3, 5, 6, 9, 10, 12, 13 and 15) or 874 (4, 7, 8, 11 and 14),
13,973 in all, with one lockup latch in chains 7 and 15. Last, the package's
checksums matched the 11 package files that the sign-off run read.

4 Memory BIST on the final netlist
==================================

Sign-off's gate-level simulation ran the bist run on the final netlist from
three random starts and from all ones, and every start printed a pass for
each of the 11 macros, for example:

.. code-block:: text

   BIST u_core.u_link_datapath.gen_bank[0].sample_bank pass, done within 5786 core cycles
   BIST u_core.u_link_datapath.gen_map[3].connection_map pass, done within 5786 core cycles
   BIST u_core.u_path_engine.u_route_table_1 pass, done within 5786 core cycles
   BIST u_core.u_path_engine.u_mirror pass, done within 5786 core cycles
   BENCH PASS

The SRAM fault bench (``tests/cases/bist_fault.sv``, run ``+test=bist_fault
+bist_fault``) was also run by hand in the simulator on the package's final
netlist, with the kit's cell and SRAM models. BIST reported exactly the three
macros with a planted stuck-at cell and passed the other eight:

.. code-block:: text

   BIST u_core.u_link_datapath.gen_bank[1].sample_bank FAIL, done within 5785 core cycles
   BIST u_core.u_link_datapath.gen_map[3].connection_map FAIL, done within 5785 core cycles
   BIST u_core.u_path_engine.u_mirror FAIL, done within 5785 core cycles
   BENCH PASS

Sign-off runs that bench on the RTL only, in its coverage and mutation checks.

5 Release bars
==============

With ``tb/pending`` empty, ``signoff run --release`` was run on the same
build, in 44 minutes. Every group passed but the mutation check, which at a
release counts the main bench alone, and the record check found every figure
within 2% of the whole run's:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2643 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL kerrville_xpt (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The survivors are 3, 5, 9, 16 and 26 (run record 10). Release 1.0 therefore
stands on the whole run's SIGNOFF PASS, with the release bars missed by one
mutant.

6 Package
=========

The package's manifest, from commit ebe8aa4, lists 20 files: the GDS, DEF,
synthesized and final netlists, the netlist with supplies, SPEF and a timing
model at each of the three corners, the abstract, the three mode constraints,
the pinout, the scan chain report and list, and the power and drop reports.
Its checksums are those of this run's build, which is not committed.

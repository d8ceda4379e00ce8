.. ----------------------------------------------------------------------------
.. 15-pads-capture.rst    Bonded reserved pads, capture mode and the ECO stage
.. ----------------------------------------------------------------------------

===========================================================
Run 15: bonded reserved pads, the capture mode and the ECO
===========================================================

Release 1.1 gives the two reserved analog pads beside the keep-out the ports
``pm_pad[0]`` and ``pm_pad[1]`` and their bond pads, and times scan capture as
a fourth mode. Three layouts were judged on the way to the release build.

====  ========================================================  ==============================
Run   Layout                                                    Judged by
====  ========================================================  ==============================
b0    release 1.0 (commit 4e99da1) rebuilt by ``make gds``      sign-off slack, constrained
      and ``make handoff``, judged with the capture mode of     and crossings groups with
      commit 505d2d2                                            ``capture``
t1    trial with the ports and capture repair (commit 8c5f969   sign-off design, bench,
      with the placement fix of f9f0806), ``make gds handoff``  coverage, gatesim, power, lvs;
                                                                timing, crossings, structure
e1    t1's routed database through the ECO stage of commit      sign-off timing and crossings
      317784b, then finish, GDS and package at 8 threads
e2    t1's placement with the clock trees aimed at 0.22 ns      sign-off timing; project
      (commit b18d7ed), routed, ECO, finish and package          clock tree and power checks
e3    e2's route through the ECO stage of commit 887913e        sign-off timing; project
      (SRAM clock pins held too), finish and package            clock tree and power checks
====  ========================================================  ==============================

1 Reserved pads
===============

With ``pm_pad`` on each analog pad's pad pin, the first placement of t1
stopped as finding R20 of the Kerrville-XPT Design Review predicted:

.. code-block:: text

   Warning: There are 3 unconstrained endpoints.
     link_out_clk
     pm_pad[0]
     pm_pad[1]
   Error: place.tcl, 175 place: unconstrained endpoints {pm_pad[0]} {pm_pad[1]}

The stage now passes a port whose net reaches only one analog pad's pad pin
and its bond pad. The board constraints cut the analog pad's arc from its pad
pin to itself (R19), and the configuration lists both ports as analog. The
route stage keeps every bond pad and stops on one without a net, and the
floorplan check counts 51 signal pads and each reserved pad bonded.

Sign-off's function, power and lvs groups were run on t1 before the release
depended on the ports (R19). The mutation check was left out of that run,
because it reads only the RTL, which runs 14 and the release run judge.

==========  ==========  ====================================================
Check       Result      Figure
==========  ==========  ====================================================
design      pass        14 of 14
bench       pass        18 of 18
coverage    pass        98.6% of lines, 97.7% of branches
gatesim     pass        24 of 24, both netlists
power       pass        95.64 mW at full load (78.65 mW of it pads)
lvs         pass        26 of 26; 239,802 instances, 70,119 nets and 55
                        ports compared (51 signal and 4 supply), no port
                        fault
==========  ==========  ====================================================

2 Capture timing
================

Capture runs every domain on ``scan_clk`` with ``scan_en`` low, so the paths
between the functional domains, which func bounds only by a maximum delay,
are timed for setup and hold on one clock. On b0, before any repair for
capture, the mode already passed at every corner, and its worst hold paths
are the same SRAM data inputs and core registers that bind in shift and
func, not the crossings. From t1 on, the clock tree and route stages repair
capture beside func and shift. The worst capture paths are listed below in
nanoseconds.

=====  ======  ========  =========================================================================
Run    Corner  Hold      Worst hold endpoint (from)
=====  ======  ========  =========================================================================
b0     slow    +0.235    sample bank 2 ``A_DIN[17]`` (``writer.gen_bank[2].data[17]``)
b0     typ     +0.165    sample bank 2 ``A_DIN[17]`` (``writer.gen_bank[2].data[17]``)
b0     fast    +0.088    ``path_engine.mirror_read_value[4]`` (``u_mirror.read_data[4]``)
e1     slow    +0.268    sample bank 0 ``A_DIN[0]`` (``writer.gen_bank[0].data[0]``)
e1     typ     +0.187    sample bank 0 ``A_DIN[0]`` (``writer.gen_bank[0].data[0]``)
e1     fast    +0.104    connection map 1 ``A_DIN[15]`` (``pages.copy_write_data[31]``)
=====  ======  ========  =========================================================================

Capture setup keeps 18.0 ns at the slow corner on e1, on the link outputs
against the tester's 10 ns strobe budget. No capture hold miss was left for
the ECO stage to mend, and the test-mode balance of the trees was not moved
(R21).

3 Clock pin slew and the ECO stage
==================================

t1 failed sign-off's clocks check at the typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 227.02 ps (at most 150), u_core.u_path_engine.focus_q[12]$_DFFE_PN0P_/CLK; 9 of 13975 pins over

The tree builder clustered ``focus_q[12]`` with seven registers about 270 um
away on one ``sg13g2_buf_2`` leaf (``clkbuf_leaf_28``). The new ECO stage on
the routed database (``flow/eco.tcl``) times every mode at the slow, typical
and fast corners. It puts a delay cell ahead of each capturing pin whose hold
slack is under 0.03 ns, and sizes each clock driver up one step whose
register pins pass 0.21 ns at the slow corner (about 0.14 ns typical by the
ratio of 1.5 read on t1). Only new and resized cells are placed, their nets
are rerouted, and the stage stops if a new cell's latest path or the worst
setup gets worse.

On t1's route it sized three drivers and inserted no delay cell:

.. code-block:: text

   clock slew round 1: 3 leaf drivers with a register pin over 0.21 ns
     clkbuf_5_1__f__000382_                                        0.279 sg13g2_buf_8 -> sg13g2_buf_16
     clkbuf_leaf_28__000362_                                       0.344 sg13g2_buf_2 -> sg13g2_buf_4
     clkbuf_leaf_7__000354_                                        0.215 sg13g2_buf_1 -> sg13g2_buf_2
   worst setup after the ECO 0.327 ns, 0 delay cells, 3 clock drivers sized up; 0 pins and 0 ports under the hold margin, 0 clock drivers over the slew aim

========================  =========  =========
Sign-off figure           t1         e1
========================  =========  =========
Clock pin slew, typical   227.0 ps   128.7 ps
Setup, worst              +0.180     +0.333
Hold, worst               +0.084     +0.084
Timing groups             clocks     all pass
                          fails
========================  =========  =========

The delay-cell path was exercised once on t1's route with the hold margin
raised to 0.13 ns (``ECO_HOLD_MARGIN``): 577 cells in the first round and 5
in the second, with the worst setup unchanged at 0.245 ns by the router's
extraction and no routing marker.

4 Clock tree check with each corner's parasitics
================================================

The project's clock tree check read the finish stage's typical SPEF at both
corners (R23). The package's SPEF is now extracted afresh from the final
layout with the kit's rules and the technology LEF's via resistance, as
sign-off extracts it, with capacitance times 1.12 at the slow and 0.88 at the
fast corner, and the check reads the SPEF of its own corner in all four
modes. Measured first on b0, the old reading reproduced the 0.659 ns of
release 1.0, while the slow corner's own parasitics took the same layout to
0.7002 ns, over the 0.7 ns target in func, shift, bist and capture. The
spread ran from the irq register to ``gen_bank[3].sample_bank.read_data[15]``,
as R23 expected. On t1 it is 0.501 ns at slow and 0.214 ns at fast in every
mode, and 0.509 and 0.216 ns with sign-off's own SPEF, so no change to the
trees was needed.

=========================  ===============  =========  ===============  =========
Clock (modes), t1          Slow insertion   Slow skew  Fast insertion   Fast skew
=========================  ===============  =========  ===============  =========
core_clk (func, bist)      2.199 to 2.699   0.501      0.898 to 1.112   0.214
scan_clk (shift, capture)  2.406 to 2.906   0.501      0.990 to 1.204   0.214
link_in_clk (func, bist)   1.909 to 2.158   0.250      0.793 to 0.904   0.111
spi_sclk (func, bist)      1.536 to 1.664   0.128      0.636 to 0.695   0.060
=========================  ===============  =========  ===============  =========

5 Always-on clock power and the slew aim
========================================

With the 0.2 ns slew aim, the project's power ratio check passed on e1 with
no margin left, where release 1.0 had passed at 13.3% and 37.9%. The
per-instance power of the idle and quarter-load runs put the difference in
the clock buffers that run in every workload: the tree builder, given the
placement that the pm_pad netlist led to, chose 69 ``sg13g2_buf_16`` where
release 1.0's tree had 42, and drew 0.16 mW more with the clock gates closed.
The same tree came out with the capture mode left out of the repairs, so
the mode is not its cause. With the aim at 0.22 ns (about 0.147 ns typical,
against sign-off's 0.15) the builder chose 25.

===========================  ==========  ==========  ==========
Figure                       b0 (0.2)    e1 (0.2)    e3 (0.22)
===========================  ==========  ==========  ==========
``sg13g2_buf_16`` in trees   42          69          25
Full-load core power         14.047 mW   13.951 mW   13.530 mW
Quarter-load core power      5.327 mW    5.578 mW    5.279 mW
Idle standard-cell power     1.723 mW    1.874 mW    1.663 mW
Idle ratio (at most 15%)     13.3%       14.6%       13.4%
Quarter-load ratio (40%)     37.9%       40.0%       39.0%
scan_clk skew, slow          0.700       0.501       0.649
Setup, worst (sign-off)      +0.300      +0.333      +0.082
===========================  ==========  ==========  ==========

Power is the project's power ratio check on each package, and skew the
clock tree check on each corner's own parasitics (section 4). Core power is
below release 1.0's in every workload, but the quarter-load
ratio keeps 1.0 point of margin where release 1.0 kept 2.1, because full
load fell more than quarter load.

On e2 sign-off's electrical check failed on two SRAM clock pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_path_engine.u_route_table_1.g_512x32.u_macro/A_CLK 0.6889 ns (at most 0.5952)

The SRAMs are clocked ahead of their leaf buffers, and route table 1's pin
hung from a ``sg13g2_buf_1``. The ECO stage now holds SRAM clock pins to
0.5 ns and register clock pins to 0.2 ns by its own extraction, which read
that pin at 0.629 ns. On e3 it sized six drivers, and every timing group of
sign-off passed. The earlier SRAM clock took scan_clk's skew from 0.603 to
0.649 ns at the slow corner, 51 ps inside the target.

The worst setup path of e3 is the frontier's ``pick_row[5]`` onto itself, at
+0.082 ns by sign-off, where the router's extraction read +0.289 ns. With the
technology LEF's via resistance restored the extraction read +0.250 ns, and
a routed repair of the ECO stage to a 0.35 ns margin on that extraction
gained nothing. Raising the late capacitance by 12% in the extraction gave
-0.205 ns, far from sign-off's figure, and the routed repair refused it.
Neither change was kept, so setup keeps less margin than in release 1.0.

6 What was not checked
======================

The ECO stage times on the router's extraction, whose via resistance is
about a tenth of the technology LEF's, so its margins stand in for sign-off's
own figures, which the release run gives. The sizing aim is a ratio read on
one layout, not a typical-corner measurement.

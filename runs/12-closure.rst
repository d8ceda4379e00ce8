.. ----------------------------------------------------------------------------
.. 12-closure.rst    Layouts f2 to f6 and the whole sign-off run
.. ----------------------------------------------------------------------------

=======================================
Run 12: closure from layout f2 to f6
=======================================

Layout f2 is the frozen RTL built from a clean clone of commit df502f1, with
the 0.2 ns clock slew aim, the snapped polygon fill and the specification's
new board loads (5 pF on the SPI pins and ``irq``). ``make gds`` at 8 threads
took 11 minutes from synthesis to the filled GDS. The whole sign-off run with
``--record`` followed with nothing else on the machine and took 64 minutes,
most of it LVS. Its group lines were these:

.. code-block:: text

   PASS  design, size, bench, structure, placement, antenna, coverage, crossings,
         equiv, grid, parasitics, electrical, slack, corners, exceptions,
         constrained, sdc, macros, power, rtl, routing, gatesim, ir, lvs, goals
   FAIL  clocks       24 of 27 items passed, 984 s
         fail slew/func/typ_1p20V_25C: 166.63 ps (at most 150), u_core.u_core_registers.irq$_DFF_PN0_/CLK; 1 of 13975 pins over
   FAIL  drc          3 of 6 items passed, 2680 s
         fail pending/rule/GFil.g: nothing fails under the pending row kerrville_xpt:drc:rule/GFil.g: remove the row
   OPEN  mutants      1 of 2 items passed, 2701 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kerrville_xpt (not signed off): 26 passed; failed: drc, clocks, record; open: mutants

DRC found no marker, so the density rows of run f1 were dropped, and with the
new loads the electrical check passed at every corner, which dropped the
capacitance and fanout rows. The record was written. Two faults remained.

1 Clock slew at the irq register
================================

The irq register is clocked ahead of its leaf buffer, because its port budget
counts from the mean arrival. Where that leaf buffer drove only the register,
the buffer was removed and the register hung on a 710 um wire from a buf_2,
which reached 167 ps of slew at the typical corner against sign-off's 150 ps.
The clock tree stage now sizes that driver to a buf_8. The first version
(layout f4, commit 8ff1ed3) sized every driver whose leaf buffer was removed,
and three of them drove eight other sinks. Sign-off's clocks group then
passed, but the project's clock tree check found scan_clk skew of 0.760 ns in
shift mode at the slow corner. The sizing was limited to a driver whose only
load is the moved pin, more than 200 um away (layout f5), which left 0.781 ns.

2 Scan clock skew between the trees
===================================

The arrivals of scan_clk in shift mode, grouped by the test clock mux that
each register sits behind, showed the cause (layout f5, slow corner):

==========  =========  ============  ============  ============
Tree        Sinks      Earliest      Mean          Latest
==========  =========  ============  ============  ============
core        12,183     2.277 ns      2.660 ns      2.935 ns
link        1,670      2.154 ns      2.294 ns      2.382 ns
SPI         133        2.446 ns      2.466 ns      2.523 ns
==========  =========  ============  ============  ============

The tree builder reached the link mux's scan input 0.24 ns before the core
mux's, so the link tree's registers came 0.37 ns early on average, and the
skew was the core tree's latest sink against the link tree's earliest. The
clock tree stage now measures each tree's mean arrival in shift mode after the
tree is built and puts delay cells ahead of the link and SPI muxes' scan
inputs until each mean is within 0.1 ns of the core tree's (two cells each).
Functional mode does not pass through those inputs. On layout f6 the link
tree's registers arrive from 2.572 to 2.795 ns, inside the core tree's 2.264
to 2.923 ns, and scan_clk skew is the core tree's own, 0.659 ns.

3 Idle SRAM check on the final netlist
======================================

On f4's final netlist the project's idle SRAM check found 10 enabled macro
cycles. The testbench had gained a scan shift test at the end of the idle run,
and in the netlist the shift leaves the BIST collars' enables unknown. The test
was moved to the end of the power-up runs, and the idle run again holds only
clocked links and no routes (commit 262d273). The check then passed on f6's
final netlist over 9,460 core cycles.

4 Figures
=========

The layouts are compared in the following table. Timing is sign-off's
(``--only clocks,slack,electrical``) and the other figures are the project's
checks on each layout's own netlist, database and typical parasitics. Layout
f3, f2's placement with the first sizing built at 2 threads, gave the same
sign-off timing as f4 and is not listed. Layouts f5 and f6 start from f4's
placement.

=============================  ==============  ==============  ==============  ==============
Figure                         f2              f4              f5              f6
=============================  ==============  ==============  ==============  ==============
Sign-off clocks                24 of 27        27 of 27        --              27 of 27
Setup, worst                   +0.238 ns       +0.209 ns       --              +0.300 ns
Hold, worst                    +0.081 ns       +0.065 ns       --              +0.063 ns
scan_clk skew, slow, shift     0.684 ns        0.760 ns        0.781 ns        0.659 ns
core_clk skew, slow, func      0.532 ns        pass            pass            0.659 ns
Idle ratio (at most 15%)       13.3%           13.5%           --              13.3%
Quarter-load ratio (max 40%)   38.0%           38.2%           --              37.9%
Global route overflow          898             842             --              836
Router markers                 0               0               0               0
=============================  ==============  ==============  ==============  ==============

The scan_clk skew of f6 leaves 41 ps to the 0.7 ns target, and core_clk the
same, since both are now set by the core tree's spread from the clocked-ahead
irq register and SRAMs to the read registers of sample banks 2 and 3 behind
two levels of gating. Layout f6's build is repeated by the release run from a
clean clone, which the next record gives.

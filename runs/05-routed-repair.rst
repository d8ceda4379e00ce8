.. ----------------------------------------------------------------------------
.. 05-routed-repair.rst    Setup repair on extracted wires
.. ----------------------------------------------------------------------------

=====================================
Run 05: setup repair after routing
=====================================

After run r6 the router's own extraction agreed with sign-off that the
functional setup missed by 0.11 to 0.17 ns on three endpoints, which the
global-route estimate had shown as met. Setup is therefore repaired again on
extracted wires after the detailed route, with the router's routed repair.

The first try (run r7) stopped inside the routed repair's limit repair with
an internal error of the router (an index out of range while it placed a
buffer). The limits had been repaired on global routes already, so the next
try (run r8) skips that part. It kept one round, and left a single miss at
irq:

.. code-block:: text

   u_core.u_core_registers.irq$_DFF_PN0_/CLK      2.290   (clock network delay)
   pad_n_20/pad (sg13g2_IOPadOut16mA)   3.877   6.693
   clock core_clk, mean arrival         2.089  10.784
   output external delay               -4.000   6.605
   slack (VIOLATED)                    -0.089

The irq budget counts from the mean arrival of core_clk at the registers, and
the pad alone takes 3.9 ns of it at 5 pF, so a register clocked 0.2 ns after
the mean loses that much. Run r9 moves the irq register's clock pin ahead of
its leaf buffer, as is done for the SRAMs, which clocks it near the mean.

==========================  ==========  ==========  ==========
Figure (router's extraction) r6          r8          r9
==========================  ==========  ==========  ==========
core_clk setup WNS          -0.112 ns   -0.089 ns   +1.671 ns
core_clk setup TNS          -0.248 ns   -0.089 ns   0
Hold, fast                  +0.376 ns   +0.370 ns   +0.379 ns
Router markers              0           0           0
Cell area                   2,166,676   2,166,779   2,166,748
==========================  ==========  ==========  ==========

Sign-off still read r9 at -0.069 ns on the path from link_in_data[14] to the
scan input of a core register, which the router's timing no longer reported.
That path is a scan chain head: in functional mode its scan input is ignored,
but the kit's scan flops put no condition on their scan data checks. The
constraints now disable those checks in the functional modes, with a written
reason, so the path is no longer timed.

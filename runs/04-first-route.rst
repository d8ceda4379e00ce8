.. ----------------------------------------------------------------------------
.. 04-first-route.rst    First detailed routes and the reserved pads
.. ----------------------------------------------------------------------------

======================================
Run 04: first routes of the placed chip
======================================

The chip is routed on Metal1 to TopMetal1 with the global-route capacity cut
by 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. TopMetal2 carries only the
grid, and the keep-out's obstructions hold every layer below TopMetal1 out
of the process monitor corner. Global routing ended with 40 to 51 tracks of
overflow on 36 to 46 gcell edges, all within the real track count, and 0.0%
of the die above 100% (tightest gcell 105%, at about x 1,450 um, y 1,525 um,
over the occupancy array).

The first detailed route (run r4) ended after two rounds with 12 markers,
all shorts of this kind on Metal2 to TopMetal2:

.. code-block:: text

   violation type: Short
     srcs: iterm:pad_w_00/pad iterm:IO_BOND_pad_w_00/pad
     bbox = (140.0000, 343.0000) - (140.0000, 413.0000) on Layer Metal2

The reserved analog pads (pad_w_00, pad_s_00) have no port, so neither their
pad pin nor the bond pad that abuts it is on a net, and the checker counts the
touch of two unconnected pins as a short. Joining each pair by a plain net
(run r5) made the router draw wire along the pad ring, which broke spacing to
the pad's fixed metal; that route stalled at 68 markers after six minutes and
was stopped. Run r6 makes the joining net special, since the pins already
touch, and also puts padres on a net of its own, because the pad's model
assigns pad and padres to each other and a netlist with padres open joined a
net to itself (sign-off's power bench refused it).

==========================  ===========  ============  ==========
Figure                      r4           r5            r6
==========================  ===========  ============  ==========
Reserved pad pins           no net       routed net    special net
Router markers              12 shorts    68, stopped   0
Detailed route time         45 s         over 6 min    45 s
==========================  ===========  ============  ==========

Sign-off timing on r6 (all three modes, three corners, extracted) passed
clocks, constrained, sdc, exceptions, corners and parasitics, and failed two
checks:

.. code-block:: text

   FAIL  slack  fail setup/func/slow_1p08V_125C: -0.16604 ns (at least 0),
         link_in_data[14] to u_core.u_path_engine.u_occupancy.g_middle[1].tag_bits[104]$_DFFE_PN0P_/SCD
   FAIL  electrical  fail capacitance/func/slow_1p08V_125C: 4 pins over;
         worst pad_n_15/pad 1.029e+04 fF (at most 1e+04)

The setup miss is the functional bound (8.695 ns from the link clock to the
core clock) on a scan chain head, which carries delay cells for shift-mode
hold. The global route read it optimistically, so setup is now repaired
again on extracted wires after detailed routing (runs 05 and 06). The
capacitance miss is the SPI board load of 10 pF on the bidirectional pads,
whose tables end at 10 pF; it cannot be met by the layout and was passed to
the constraints.

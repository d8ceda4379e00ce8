.. ----------------------------------------------------------------------------
.. 09-clock-power.rst    Clock tree slew aim and the power ratios
.. ----------------------------------------------------------------------------

==========================================
Run 09: clock tree slew and power ratios
==========================================

The final layout f1 missed both power ratios of the project's power check
by a little: idle standard-cell power was 15.2% of full load (at most 15%)
and quarter-load core power 40.7% (at most 40%). Of the 2.02 mW in idle,
1.52 mW was clock power, mostly in the buffers between each clock pad and the
276 clock gates, which toggle in every workload.

The tree's skew bound does not change that part of the tree (0.3 and 0.6 ns
gave the same tree). The slew aim does: the builder's default aim at the
slow corner was 84 ps, and the number of drivers on clock nets ahead of the
gates fell from 281 to 151 when it was raised to 0.2 ns, for the same 31 mm of
wire. Runs rA and rB start from f1's placement and differ only in that aim;
both were measured with the project's power check on their own netlist,
database and extracted parasitics.

=============================  ================  ================
Figure                         rA (as f1)        rB (0.2 ns aim)
=============================  ================  ================
Idle clock power               1.515 mW          1.244 mW
Full-load cell power           13.256 mW         12.355 mW
Idle cell ratio                15.2%, missed     14.1%, met
Quarter-load core ratio        40.7%, missed     39.8%, met
Largest slew at a register     84 ps (slow)      199 ps (slow)
Sign-off clocks                (f1) 27 of 27     27 of 27
Sign-off setup, hold           (f1) +0.091/0.078 +0.373/+0.088 ns
Project clock check, skew      (f1) pass         pass, 0.50 ns core_clk slow
=============================  ================  ================

The flag went into cts.tcl (0.2 ns through cts_max_slew). The quarter-load
ratio keeps only 0.2% of margin, so a later change that adds clock load
ahead of the gates can break it again.

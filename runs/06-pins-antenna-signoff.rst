.. ----------------------------------------------------------------------------
.. 06-pins-antenna-signoff.rst    Signal pins, SRAM antennas and sign-off
.. ----------------------------------------------------------------------------

===================================================
Run 06: signal pins, SRAM antennas and sign-off
===================================================

Sign-off's layout checks on run r9 failed routing on the layer limits and
antenna on one SRAM input:

.. code-block:: text

   FAIL  routing  fail top_layer: 49 nets above TopMetal1: core_clk on TopMetal2
         at 1308.000 2605.000 um, field_marker on TopMetal2 at 471.000 2605.000 um ...
   FAIL  antenna  fail nets: 1 nets break an antenna rule: net6548 on Metal4 at
         u_core.u_link_datapath.gen_map[2].connection_map.g_512x16.u_macro/A_ADDR[8]
         (ratio 209.14, at most 200.00)

The signal ports stood on their bond pads' TopMetal2, which carries only the
grid. The bond pad has the same 70 um square on every layer from Metal2 up,
so each signal pin is now drawn on TopMetal1 instead (run r10, built with
`make gds`). Routing then passed all six items.

The antenna miss comes from the SRAMs' LEF, which gives every input pin
1.79 um2 of Metal2 inside the macro. Sign-off adds it to the routed wire, the
router's own check and repair do not, so the router reported no violation
even with a 15% margin, and the next route broke the rule on another pin
(net6538, A_ADDR[3], ratio 274). Run r11 puts an antenna diode beside every
SRAM signal input before the global route (1,564 diodes, 8,400 um2), which is
the cure the kit's notes give for macros.

Sign-off of r10 (timing and layout groups; func, shift and bist at the slow,
typical and fast corners, extracted):

.. code-block:: text

   PASS  placement    3 of 3      PASS  grid         11 of 11
   PASS  macros       15 of 15    PASS  slack        60 of 60
   PASS  corners      15 of 15    PASS  parasitics   3 of 3
   PASS  routing      6 of 6      PASS  power        6 of 6
   PASS  ir           2 of 2      PASS  exceptions   3 of 3
   PASS  constrained  26 of 26    PASS  clocks       27 of 27
   PASS  sdc          32 of 32
   FAIL  antenna      0 of 1      (net6538, ratio 274, see above)
   FAIL  electrical   19 of 28    (spi_io pads, 10.29 pF against 10 pF)

===========================  ==============
Sign-off figure (r10)        Value
===========================  ==============
Setup slack, worst           +0.243 ns
Hold slack, worst            +0.060 ns
Port skew, worst             0.241 ns
Clock latency (mean, slow)   2.357 ns
Clock slew at registers      60 ps
Static IR drop               0.43% (5.2 mV)
Power, full load workload    97.5 mW (79.5 mW in the pads)
Cell area                    1,413,615 um2
Utilisation                  54.9%
Wire                         4.29 m, 561,109 vias
Router markers               0
===========================  ==============

The electrical miss is the SPI board load: the SDC puts 10 pF on spi_io, the
bidirectional pad's tables end at 10 pF and its own pin adds 0.29 pF, so no
layout can meet it. It was passed to the constraints.

.. ----------------------------------------------------------------------------
.. 11-idle-power.rst    What runs in every workload on the final layout
.. ----------------------------------------------------------------------------

==============================================
Run 11: idle and quarter-load power on f2
==============================================

Clock gating leaves part of the chip running in every workload. That part
is the clock tree between each test clock mux and the 276 clock gates, the
89 ungated flops, the gates' own clock pins and the clock pins of the 11
SRAMs. This record breaks the power of the final layout f2 down into these
parts. It also records the trials that looked for a layout change to lower
the largest of them.


1 Ratios on f2
==============

The project's power check was run on f2's final netlist, database and
extracted parasitics, with propagated clocks. It passes by 1.7 and 2.0
points, where run rB passed the quarter-load ratio by 0.2:

::

    PASS  power_ratios: idle 13.3% (cells), quarter load 38.0% (core)

The following table gives the check's figures for f2 at the typical corner.
Idle clock power is the power report's clock group, which also holds the
leakage of the decap fillers.

==============================  ==============================
Figure                          f2
==============================  ==============================
Idle cell ratio                 13.3% (1.695 of 12.754 mW)
Quarter-load core ratio         38.0% (5.266 of 13.846 mW)
Idle clock power                1.189 mW
Full-load core power            13.846 mW (SRAMs 1.093 mW)
Setup, hold (flow's own)        +0.838 ns core_clk, +0.100 ns
Clock check, insertion          2.823 ns (scan_clk, slow)
Clock check, skew               0.684 ns (scan_clk, slow, shift)
==============================  ==============================

The project's clock tree check passes on f2 at both corners in both modes.
Its closest figure is the skew of scan_clk in shift mode at the slow corner,
16 ps inside the 0.7 ns bound.


2 Breakdown
===========

Each cell was placed in the clock network by tracing from the clock pads
through the test clock muxes, buffers and the two levels of gates. Its power
was taken from the check's instance reports. The following table gives the
parts in mW, largest idle part first.

=====================================  =======  ======  =======  =======
Part                                   Cells    Idle    Quarter  Full
=====================================  =======  ======  =======  =======
Tree ahead of the gates, core_clk      58       0.661   0.661    0.661
Tree ahead of the gates, link_in_clk   40       0.329   0.329    0.329
Ungated flops                          89       0.157   0.168    0.173
Hold delay cells on link_in_data       101      0.133   0.046    0.168
Flops behind first-level gates         1,016    0.088   0.760    2.577
Decap fillers (leakage)                111,574  0.086   0.086    0.086
Other logic                            53,266   0.082   0.631    1.685
First-level gates                      37       0.059   0.079    0.099
Trees behind first-level gates         440      0.040   0.699    1.445
Trees of spi_sclk and scan_clk         24       0.034   0.040    0.041
Flops behind second-level gates        12,868   0.021   0.991    3.661
Second-level gates                     239      0.004   0.131    0.208
Trees behind second-level gates        2,620    0.001   0.307    1.622
SRAM macros                            11       0.002   0.338    1.093
Standard cells                                  1.695   4.928    12.754
Core                                            1.697   5.266    13.846
=====================================  =======  ======  =======  =======

The tree ahead of the gates draws 1.02 mW in every workload, which is 60%
of idle cell power and 19% of quarter-load core power. The SRAMs' clock pins
draw no internal power while the macros are disabled, so in idle their cost
lies in the tree that reaches them. In quarter load the trees behind the
reader and transmit gates and behind receive group 0 run as in full load
(0.28, 0.12 and 0.17 mW), because each of these gates serves all 16 links or
a whole group.

The following table splits the tree ahead of the gates by clock, from each
test clock mux on. Wire is the extracted capacitance of its nets. The first
table also counts the buffers between each clock pad and its mux.

=============  =======  ==========  ========  ========================================
Clock          Drivers  Wire        Idle      Largest levels in idle
=============  =======  ==========  ========  ========================================
core_clk       58       2.10 pF     0.661 mW  2, 4, 6 and 7, with 0.09 to 0.14 mW each
link_in_clk    38       0.96 pF     0.307 mW  3, 5 and 9, with 0.05 mW each
spi_sclk       8        0.10 pF     0.000 mW  none, the clock is stopped in idle
=============  =======  ==========  ========  ========================================

Its 26.8 mm of wire run 90% on Metal4 and Metal5 already. Seven buf_16
draw 0.24 mW of it, two of them driving a single gate pin each.

The ungated flops are the slot sequencer (13 with its tick synchronizer),
the group power synchronizers and their flags (22), the frame timer (10 with
its staging synchronizer), the reset synchronizers and other synchronized
flags (14), the irq register and the 29 flops of the SPI clock, which is
stopped in idle.


3 Cause
=======

The sinks of the tree ahead of the gates are spread over the whole core. The
first-level gates sit beside their registers, so the eight sample bank and
connection map wrapper gates, the route table and mirror gates and the
receive group gates lie along the four edges of the core, beside the SRAMs.
The SRAMs' A_CLK and A_BIST_CLK pins (22) hang on the same ungated clock.

The builder also balances through the gates, so that each first-level gate
gets its clock early by the depth of the gated tree behind it. Its log on
f2 gives core_clk at a clock gate 2,259 ps before the last register behind
it (the line is in the tools' Log excerpts, section 1).

The SRAM pins, the ungated flops and the link_out_clk pad then need about
2 ns more delay than the gates beside them, which the tree builds from
separate late branches and lightly loaded buffers that toggle in every
workload.


4 Trials
========

Each trial rebuilt the trees from f2's placement with one change and the
flow's early clocks for the SRAMs and irq. The power of the part ahead of
the gates was then estimated from placement parasitics at the slow corner,
at the clocks' own activity. The estimate is about half of the check's
figure for the same cells, at the same ratio for every cell size, so the
trials are compared only with each other. The following table gives the
results against the flow's settings.

================================================  ==========  ======  =================
Trial                                             Cells       Power   Note
================================================  ==========  ======  =================
Flow's settings (the f2 tree)                     104         100%
Skew bound 0.6 ns                                 104         100%    same tree
Sink buffers up to their full load limit          104         100%    same tree
No buf_16 in the tree                             134         104%
Buffers at most 200 um apart                      366         147%
Buffers at most 800 um apart                      98          107%
Delay cells allowed in the tree                   90          109%
No balancing through the gates                    61          91%     core 1.80 to 4.55 ns
First-level gates moved beside the root           123         108%    see section 5
Ungated flops moved beside the root               120         118%
SRAM clock pins behind their wrapper gates        115         95%     netlist edit
Both of the two above                             98          86%     netlist edit
Ungated core and link flops off the clock         74          77%     bound only
Driver ahead of a moved pin as buf_8              104         102%    flow since then
================================================  ==========  ======  =================

No setting of the tree builder lowers this part. Leaving out the balancing
through the gates saves 9% but puts the core registers between 1.80 and
4.55 ns, past the 3.5 ns insertion bound. Gates beside the root are ruled
out by the Kerrville-XPT Specification, section 10.2, and they raise this
part too, since the late sinks along the edges still need their own
branches. Flops moved to the root need more delay cells than the wire they
save.


5 Outcome
=========

The flow was left unchanged and no trial was routed. On f2 the ratios keep
1.7 and 2.0 points of margin without a change.

What remains lies in the RTL, the specification and the filler choice, as
follows. The savings are the trial figures scaled to the check.

- Clocking each SRAM's A_CLK and A_BIST_CLK from its wrapper gate's output
  in module sram_wrapper saves about 0.05 mW (0.3 points of the idle ratio),
  and with first-level gates at the root about 0.14 mW. The idle SRAM check
  samples the macros' enables at their clock, so it would then have to take
  the ungated clock.
- The 60 ungated core and link flops cost 0.16 mW at their own clock pins
  and up to 0.22 mW of tree. The synchronizers and the frame timer's port
  registers must take every edge. The slot sequencer's cycle counter (six
  flops of module datapath_slot_sequencer, about 4 uW each) holds between
  periods and could go behind a gate, which would turn part of the late tree
  into an early branch to that gate.
- The decap fillers leak 0.086 mW in every workload, 0.6 points of the idle
  ratio. They were chosen for the GatPoly and Activ density, which the tiled
  fill may now carry.
- The hold delay cells on link_in_data draw 0.133 mW in idle, where the
  bench drives data on all 16 input links, against 0.046 mW in quarter load
  with four.


6 Unchecked
===========

The trials were judged at the clock tree stage by the estimate above. None
was routed, extracted or signed off. The change that sizes the driver ahead
of a moved clock pin to buf_8 came after f2, and its cost (2% of the part
ahead of the gates, about 0.02 mW) is estimated from a trial, not measured on
a routed layout. Sign-off's own slack for f2 is not part of this record.

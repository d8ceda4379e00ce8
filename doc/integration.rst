..
   -----------------------------------------------------------------------------
   integration.rst    Datasheet for board and system integration
   -----------------------------------------------------------------------------

##################################
Kerrville-XPT Integration Notes
##################################

Kerrville-XPT is the ingress stage of a time-space-time audio router. It
receives 16 input links of 64 channels, holds every channel for one frame and
sends it on one of 16 output links in the slot that its path setup engine
chose, so the chip switches 1,024 channels. It is one flat IHP SG13G2 die
with a core clock of 115 MHz, 11 single-port SRAMs and a ring of 88 pads.
These notes give what a board and a system need from the chip as it was
built. The registers, the frame format and the outcome of every request are
owned by the Kerrville-XPT Interface Specification, which these notes cite by
section.

Every figure names the run that made it. Run rel26 is the layout of release
1.5, a clean clone of commit ddaf5eb built and judged by ``make signoff`` with
8 threads, which builds the layout and the hand-off package, runs the sign-off
command on every check and then the project's own checks on the package's
netlist and parasitics. Release 1.5 has the RTL and constraints of release
1.4 and a new layout. The core supply rings are 5 um apart and 1 um from the
core, and no via array of the power grid lies inside a pad cell or a bond pad
(Run 25), so the chip is placed and routed afresh. After routing, the ECO
stage first repairs every driver that comes within 10% of its slew or
capacitance limit (section 6.2, Run 26). Figures of the layout of releases 1.1
and 1.2 (runs rel11s and rel11v) stand only where a sentence says so.

The layout of run rel26 is signed off. Run rel26 ended with SIGNOFF PASS, 30
checks of sign-off passing at every mode and corner and 4 not applicable, and
every project check passed, the power ratios included (section 2.2). The
mutation check catches 26 of 30 mutants (86.7%), where 85%, or 26 of 30, is
needed, and 15 of 20 in control logic (75%, 70% needed). That count includes
the SRAM fault testbench of section 9 as a second testbench, which alone
catches mutant 9. The main testbench alone, which is what binds at a release,
catches 25 of 30 (83.3%). The survivors are 2, 4, 16 and 27, and none of them
changes a port within what the Kerrville-XPT Interface Specification fixes
(Runs 14 and 23). Mutant 2 holds the test enable of a clock gate of the egress
reader at 0, which the check's own rule sets aside, but its analysis of the
mutant ends on its time limit on this design. In the final netlist the same
fault breaks a scan chain, which the project's scan flush check sees.

``make signoff`` does not apply the sign-off command's release bars, and
``signoff run --release`` is not expected to pass. The kit's extra DRC rules
are not part of sign-off and were run by hand on the package of run rel26
(section 3). Sign-off runs the SRAM fault testbench on the RTL only, so its
run on the final netlist was made by hand on run rel11s (section 9), and was
not repeated on the layouts of releases 1.3 to 1.5.


1 The chip in brief
===================

The chip is summarized in the following table.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Function               ingress stage, 16 input and 16 output links of 64 slots
Top module             ``kerrville_xpt``
Process                IHP SG13G2, standard cells, I/O cells and SRAM macros of
                       the kit
Core clock             115 MHz (``core_clk``)
Link clock             98.304 MHz (``link_in_clk``, forwarded as
                       ``link_out_clk``)
Host port              quad SPI slave, mode 0, up to 25 MHz
Memories               11 single-port SRAMs (six 512x32, four 512x16, one
                       256x64)
Pads                   88, 22 on each side: 51 signal, 10 core supply and 27
                       I/O supply
Die                    2,710 x 2,710 um with seal ring (rel26)
Scan                   16 chains of 872 or 873 flops (rel26)
=====================  ==========================================================

The chip is handed over as a package of files made from the final layout by
``make handoff``. Section 11 lists them.


2 Supplies and power
====================

2.1 Supply pads
---------------

The chip has a core supply and an I/O supply, each with its own ground. Their
pads are listed in the following table. Instance names give the side and the
position on it (section 4).

========  =======  =================  =====  ===================================
Supply    Nominal  Pad cell           Count  Pads
========  =======  =================  =====  ===================================
VDD       1.2 V    sg13g2_IOPadVdd    5      ``pad_w_02``, ``pad_n_05``,
                                             ``pad_n_09``, ``pad_e_00``,
                                             ``pad_s_05``
VSS       0 V      sg13g2_IOPadVss    5      ``pad_w_03``, ``pad_n_06``,
                                             ``pad_n_11``, ``pad_e_01``,
                                             ``pad_s_06``
IOVDD     3.3 V    sg13g2_IOPadIOVdd  14     ``pad_w_01``, ``pad_n_03``,
                                             ``pad_n_07``, ``pad_n_12``,
                                             ``pad_n_21``, ``pad_e_10``,
                                             ``pad_s_01``, ``pad_s_03``,
                                             ``pad_s_07``, ``pad_s_12``,
                                             ``pad_s_14``, ``pad_s_16``,
                                             ``pad_s_18``, ``pad_s_20``
IOVSS     0 V      sg13g2_IOPadIOVss  13     ``pad_n_00``, ``pad_n_04``,
                                             ``pad_n_08``, ``pad_n_19``,
                                             ``pad_e_13``, ``pad_s_02``,
                                             ``pad_s_04``, ``pad_s_08``,
                                             ``pad_s_13``, ``pad_s_15``,
                                             ``pad_s_17``, ``pad_s_19``,
                                             ``pad_s_21``
========  =======  =================  =====  ===================================

Every supply pad has a bond pad, and the drop figures of section 2.3 count on
all five core supply pads of each rail being bonded. The four supply nets run
around the whole ring through the abutting pad cells, and the core supply pads
feed a ring of TopMetal1 and TopMetal2 around the core, which feeds the core
grid. The two analog pads beside the process monitor keep-out, ``pad_w_00``
and ``pad_s_00``, carry the analog pins ``pm_pad[0]`` and ``pm_pad[1]``,
which are bonded but connect to nothing inside the chip (section 3).

Timing was checked at the three corners of the following table, so the board
must hold each supply within the range they span.

===============  ========  =========  ===========
Corner           VDD       IOVDD      Temperature
===============  ========  =========  ===========
slow             1.08 V    3.0 V      125 C
typical          1.20 V    3.3 V      25 C
fast             1.32 V    3.6 V      -40 C
===============  ========  =========  ===========

2.2 Power per workload
----------------------

Power was measured by the project's power check on the final netlist, database
and extracted parasitics of run rel26, at the typical corner with propagated
clocks, from the activity of the three testbench workloads of the
Kerrville-XPT Specification, section 8. Full load has 16 links, 1,024 routes
and a salvo in progress, quarter load has 4 input links and 256 routes, and
idle has the links clocked and no routes. The results are given in the
following table in mW, as the package's power report gives them. Cells are the
sequential and combinational standard cells, clock the clock tree's buffers
and gates, and core the cells, clock and SRAMs together. Pads is the kit's
Liberty figure for the pad cells, which holds the switching of the board loads
of section 5. Total is core plus pads.

============  =====  =====  =====  ======  ======  ======
Workload      Cells  Clock  SRAMs  Core    Pads    Total
============  =====  =====  =====  ======  ======  ======
full load     8.352  4.419  1.093  13.865  64.391  78.256
quarter load  2.623  2.463  0.338  5.424   26.127  31.551
idle          0.496  1.279  0.002  1.778   14.179  15.957
============  =====  =====  =====  ======  ======  ======

Idle standard-cell power, which counts the cells and the clock tree, is 13.9%
of the full-load figure (1.776 of 12.771 mW), where 15% is the most.
Quarter-load core power is 39.1% of full load (5.424 of 13.865 mW), where 40%
is the most. Both power targets of the Kerrville-XPT Specification, section 8,
are met in run rel26. The pad figure depends on the board loads and on the
traffic, so a board with lighter loads draws less. In the idle run on the
final netlist, the project's idle SRAM check found all 11 SRAMs disabled for
the 9,460 core cycles after the clearing sweep, and its gating check finds
99.4% of the 13,964 flops behind one of the 276 clock gates.

The sign-off command's own power check reads 95.55 mW for the full-load
workload in run rel26, 78.64 mW of it in the pads, at the same corner and over
the same window. Its activity comes from a run without cell delays, so glitch
power is left out. The difference from the project's figure was not analysed,
and the power targets are judged on the project's figures.

2.3 Static IR drop
------------------

The static drop on the die must stay under 2% of each core rail at 1.25 times
the full-load power, which is 1.6% at full-load power (Kerrville-XPT
Specification, section 10.3). The package's drop report gives the worst drop
of each core rail at the core power of each workload, fed at the five core
supply pads of the rail, at the typical corner of run rel26. It is given in the
following table.

============  ====  =========  ==========  =========  =========
Workload      Rail  Core (mW)  Worst (mV)  Worst (%)  Mean (mV)
============  ====  =========  ==========  =========  =========
full load     VDD   13.865     2.211       0.184      0.512
full load     VSS   13.865     2.637       0.220      0.316
quarter load  VDD   5.424      1.793       0.149      0.198
quarter load  VSS   5.424      2.268       0.189      0.124
idle          VDD   1.778      1.649       0.137      0.069
idle          VSS   1.778      2.128       0.177      0.044
============  ====  =========  ==========  =========  =========

At 1.25 times full-load power the drop is 0.230% (2.764 mV) on VDD and 0.275%
(3.296 mV) on VSS, well within the limit. The sign-off command's own drop
check in run rel26, at the full-load core power of 16.8 mW that it computes,
finds 0.109% (1.30 mV) on VDD and 0.080% (0.96 mV) on VSS. Both analyses
leave out the pads' own current and assume ideal supplies at the five core
supply pads of each rail.
IOVDD and IOVSS were not analysed, because they feed no core cell. The drop of
the package and board adds to these figures and must be budgeted on top.


3 Die and pad outline
=====================

The outline of run rel26 is given in the following table, read from the final
layout's DEF and, for the seal ring, from its GDS. Coordinates are in um from
the south-west corner of the die, and a distance "from the edge" holds for
every side.

=====================  ==========================================================
Item                   As built (rel26)
=====================  ==========================================================
Die                    2,710 x 2,710 um, 7,344,100 um2
Seal ring              the kit's seal ring in the outer 70 um, its metal stack
                       32.2 to 36.4 um from the edge
Bond pads              70 x 70 um, Metal2 to TopMetal2, 70 to 140 um from the
                       edge, centres 105 um from the edge
Bond pad pitch         93 um, centres at 378 + 93k um along the side (k = 0
                       to 21)
Pad cells              80 x 180 um, 140 to 320 um from the edge, 13 um of I/O
                       filler between neighbours
Corner cells           180 x 180 um, 140 to 320 um from both edges
Core                   (360, 362.88) to (2349.6, 2347.38), 1,989.6 x
                       1,984.5 um, 40 to 42.9 um inside the pad cells
Keep-out               (360, 362.88) to (660, 662.88), 300 x 300 um at the
                       core's south-west corner
=====================  ==========================================================

Along the west and east sides the position k counts from the south, and along
the north and south sides from the west, so it is the order of section 4 less
one. The first and last pad cells stand 18 and 19 um from the corner cells.

The die size is set by the core and not by the pads. The floorplan sizes the
core for 53% starting utilization of the synthesized netlist, with every flop
counted as its scan twin, and in run rel26 that is a core of 1,984.5 um. With
360 um of seal ring, bond pads, pad cells and gap on each side, the die needs
2,704.5 um, which is rounded up to 2,710 um. The pads alone would need 2,423
um, so the die is larger than the 2,430 um planned in the Kerrville-XPT
Specification, section 9.1. The 2,070 um between the corner cells hold 22 pads
of 80 um, and the spare 310 um are shared as 13 um gaps, which gives the 93 um
pitch. The core rows snap to the 0.48 um site and the 3.78 um row, so the core
is a little short of 1,990 um in each direction. The project's utilization
check reads 52.9% on the starting floorplan of run rel26, with the keep-out
taken out of the core.

The keep-out is left for a process monitor. It has no cells, placement and
Metal1 to Metal5 are blocked in it, and the Activ, GatPoly and Metal1 to Metal5
fill is left out of it. The two analog pads next to it, west 1 and south 1,
have their bond pads and carry the ports ``pm_pad[0]`` and ``pm_pad[1]``.
Each port reaches only its pad cell's pad pin and its bond pad, and nothing
inside the chip joins it, so both pins are reserved for the monitor and have
no function in this layout. They are analog ports and are left out of the
timing (section 5.1).

The sign-off DRC of run rel26 ran 591 rules of the kit's deck, density
included, and finds no marker in the layout's own shapes. LVS passes, with 55
ports (51 signal and 4 supply), 71,002 nets and 238,871 instances compared.
Both treat the SRAMs, the bond pads and every I/O, corner and filler cell of
the pad ring as the kit's black boxes, and the DRC does not count 1,263
markers of the pad rules (Pad.fR on Metal2 to TopMetal2) where a bond pad
meets its I/O cell. The sign-off configuration leaves the kit's extra rules
out for a design of this size. Run by hand on the package of run rel26, with
the same black boxes, the DRC ran 863 rules and found no marker (run xdrc26,
Run 26). The black boxes hide where the layout's shapes meet the pad cells and
bond pads, so the kit's main and maximal decks were also run by hand on cuts
of the pad ring and the core ring, with every cell read in full, and a flat
TopMetal2 space check beside wide lines on the whole die. Apart from the
Pad.fR markers where a bond pad meets its I/O cell, they found no marker in
the layout's own shapes away from the cut edges (runs cut26 and cut26e, Run
26). The first such run, on rel11h's layout, found metal
fill narrower than the filler width or closer than its space, and TopVia2 cuts
under the openings of the ten core supply bond pads. The flow has mended both
since run rel11v. The antenna check of run rel26 finds no net over its rule,
but it could not judge the inputs of the bond pads and of the output and
bidirectional pad cells, whose LEF gives no gate area. A stricter copy of
the kit's antenna deck, which counts no diode that only a higher metal joins,
found no marker on the GDS of run rel26 when run by hand (run ant26).


4 Pinout
========

The pads are numbered from 1 to 88 clockwise seen from above, from the south
end of the west side. Order is the position along a side, west and east from
south to north and north and south from west to east, so instance
``pad_w_00`` is west 1 and ``pad_s_21`` is south 22. Domain names the supply
of each pad, and the bond pad centres are in um from the south-west corner of
the die. The analog pins ``pm_pad[0]`` and ``pm_pad[1]`` (west 1 and south
1) are reserved for the process monitor and have no connection inside the
chip (section 3). The pinout is given in the following table, which is the
package's pinout file of run rel26 included as it stands.

.. csv-table::
   :file: ../handoff/kerrville_xpt.pinout.csv
   :header-rows: 3

The pad cells of the signal pins and their functions are given in the
Kerrville-XPT Interface Specification, section 1.1.


5 Board loads and port timing
=============================

The figures of this section are those of the package's standalone constraints
for the four modes, which hold the project's mode constraints with every
variable resolved, and they are the same at the three corners.

5.1 Board loads
---------------

The loads that the timing was checked with are given in the following
table. They hold in every mode. Every input is driven with a transition of at
most 1 ns.

=====================================================  ======  ==================
Pins                                                   Load    Pad cell
=====================================================  ======  ==================
``link_out_data[15:0]``, ``link_out_fs``,              10 pF   sg13g2_IOPadOut16mA
``link_out_clk``
``spi_io[3:0]``                                        5 pF    sg13g2_IOPadInOut16mA
``irq``                                                5 pF    sg13g2_IOPadOut16mA
``spi_sclk``, ``spi_cs_n``                             5 pF    sg13g2_IOPadIn
=====================================================  ======  ==================

A link output therefore drives one receiver, and each SPI pin and ``irq``
drives one device on a short trace. These loads exceed the limits of 2.1 and
2.2 pF that the kit's Liberty gives for the output and bidirectional pads, but
they lie within the pads' delay tables, which reach 15 pF on the output pads
and 10 pF on the bidirectional ones. Timing is therefore computed inside the
tables at these loads, and a heavier load is outside what was checked. The
analog pins ``pm_pad[0]`` and ``pm_pad[1]`` carry no timed signal, so they
have no load or budget in any mode, and the constraints cut the arc from the
analog pad's pad pin to itself.

5.2 Functional and BIST modes
-----------------------------

In the ``func`` and ``bist`` modes ``test_mode`` and ``scan_en`` are held at
0, and the port budgets of the following table apply. They are those of the
Kerrville-XPT Interface Specification, section 1.3, and the ``bist`` mode uses
the same constraints as ``func``. An input delay is the time from the
reference edge to the change of data at the pin. An output delay is the setup
time that the receiver needs before the reference edge, and its minimum of 0
is the receiver's hold time.

==================================  ================================  =============  ============
Pins                                Reference edge                    Input delay    Output delay
==================================  ================================  =============  ============
``link_in_data``, ``link_in_fs``,   ``link_in_clk`` rising, at the    1.0 to 4.6 ns
``field_marker``                    pin
``link_out_data``, ``link_out_fs``  ``link_out_clk`` rising, at its                  0 to 4.1 ns
                                    pin
``spi_cs_n``, ``spi_io``            ``spi_sclk`` rising, at the pin   0 to 20 ns     0 to 20 ns
``irq``                             ``core_clk`` rising, mean                        0 to 4.0 ns
                                    arrival at the registers
==================================  ================================  =============  ============

``link_out_clk`` leaves through the same branch of the link clock tree and the
same pad type as the link outputs, so a receiver that samples with it sees the
budget above. ``irq`` is timed from the mean arrival of ``core_clk`` at the
chip's registers, which the package's constraints of run rel26 put 2.605 ns
after the pin at the slow corner (1.635 ns typical, 1.071 ns fast). The
controller that samples ``irq`` must therefore take its clock from the same
board distribution as ``core_clk``. The package's constraints give this
reference as the clock pin of the register nearest the mean at every corner.
The sign-off command's clock check measures its own mean at 2.591 ns slow
(1.628 ns typical, 1.067 ns fast). The difference of at most 14 ps was not
analysed.

``rst_n`` is asynchronous. Its release reaches every register that it resets
within one core period (8.695 ns), and ``rst_n`` low turns the
``spi_io`` drivers off within 40 ns. The host must keep ``spi_cs_n`` high for
a whole ``spi_sclk`` period before it drives ``spi_io`` again, because the
release of ``spi_io`` after ``spi_cs_n`` rises is timed over two periods.

5.3 Shift mode
--------------

In the ``shift`` mode ``test_mode`` and ``scan_en`` are held at 1 and every
clock is ``scan_clk`` at 25 MHz. The budgets of the following table apply.

==========================================  ========================  ============  ============
Pins                                        Reference edge            Input delay   Output delay
==========================================  ========================  ============  ============
``link_in_data``, ``link_in_fs``,           ``scan_clk`` rising, at   1.0 to 10 ns
``field_marker``, ``spi_cs_n``, ``spi_io``  the pin
``link_out_data``, ``link_out_fs``,         ``scan_clk`` rising, at                 0 to 10 ns
``irq``, ``spi_io``                         the pin
==========================================  ========================  ============  ============

``link_out_clk`` carries ``scan_clk`` in this mode, and no data is timed
against it. ``rst_n`` reaches every flop directly, because test mode bypasses
the reset synchronizers, and the tester must release it with ``scan_clk``
stopped and hold it high while it shifts.

5.4 Capture mode
----------------

In the ``capture`` mode ``test_mode`` is held at 1 and ``scan_en`` at 0.
Every domain runs on ``scan_clk`` at 25 MHz through its test clock mux, and
every scan flop takes its functional input, so the paths between the
functional domains are timed for setup and hold on one clock. The tester
drives and strobes the pins with the budgets of shift mode, which are given
in the following table.

==========================================  ========================  ============  ============
Pins                                        Reference edge            Input delay   Output delay
==========================================  ========================  ============  ============
``link_in_data``, ``link_in_fs``,           ``scan_clk`` rising, at   1.0 to 10 ns
``field_marker``, ``spi_cs_n``, ``spi_io``  the pin
``link_out_data``, ``link_out_fs``,         ``scan_clk`` rising, at                 0 to 10 ns
``irq``, ``spi_io``                         the pin
==========================================  ========================  ============  ============

The outputs carry their functional values in this mode. ``link_out_clk``
carries ``scan_clk`` as in shift, and ``rst_n`` is constrained as in shift,
released with ``scan_clk`` stopped.

5.5 Timing as built
-------------------

Sign-off timed run rel26 in the four modes at the three corners with extracted
parasitics, and all 78 items of its slack check passed. The worst slack of
each kind is given in the following table, in ns. Setup and hold count the
paths that end at a register, latch, clock gate or macro pin, and the output
columns count the paths that end at an output pin. The ``bist`` mode gives the
same figures as ``func``.

=======  =======  ======  =====  ============  ===========
Mode     Corner   Setup   Hold   Output setup  Output hold
=======  =======  ======  =====  ============  ===========
func     slow     0.223   0.267  0.509         1.440
func     typical  3.105   0.152  2.114         0.756
func     fast     3.627   0.069  2.827         0.417
shift    slow     16.168  0.267  16.216        5.778
shift    typical  16.897  0.152  21.114        3.304
shift    fast     17.341  0.069  23.683        2.124
capture  slow     19.169  0.267  17.411        5.778
capture  typical  19.297  0.152  21.810        3.304
capture  fast     19.351  0.069  24.054        2.124
=======  =======  ======  =====  ============  ===========

The worst output setup slack of ``func`` is that of ``irq`` at every corner,
and the worst output hold slack is that of a link output. At the typical and
fast corners the worst setup path starts at a ``link_in_data`` pin. At the
slow corner it runs inside the path engine, from a read data register of the
mirror to the enable of a clock gate of the frontier (``u_mirror.read_data``
to ``u_frontier.g_need[0].u_gate``). In ``capture`` the worst setup path
into a register is that of a path engine register into the lockup latch of
chain 15 at every corner, and at the slow corner a link output has less slack
still against the tester's strobe budget. In every mode the worst hold path
runs from a register of the ingress writer into a sample bank. At the slow and
typical corners it ends at a data input of sample bank 0, and at the fast
corner at an address input of sample bank 2.


6 Clocks
========

6.1 Clock sources
-----------------

The clocks are listed in the following table. The functional clocks are
asynchronous to each other. Setup uncertainty is 3% of each period, hold
uncertainty 50 ps, and on-chip variation is taken as 5% on every cell and net.

================  ============  =========  ===========================================  =============
Clock             Frequency     Period     Source                                       Modes
================  ============  =========  ===========================================  =============
``core_clk``      115 MHz       8.695 ns   pin ``core_clk``                             func, bist
``link_in_clk``   98.304 MHz    10.172 ns  pin ``link_in_clk``, the clock of the input  func, bist
                                           links
``link_out_clk``  98.304 MHz    10.172 ns  ``link_in_clk`` forwarded through the chip   func, bist
                                           to its own output pad
``spi_sclk``      up to 25 MHz  40 ns      pin ``spi_sclk``, running only while         func, bist
                                           ``spi_cs_n`` is low
``scan_clk``      25 MHz        40 ns      pin ``scan_clk``, replacing every other      shift,
                                           clock while ``test_mode`` is 1               capture
================  ============  =========  ===========================================  =============

``core_clk`` and ``link_in_clk`` must both run whenever the links carry audio.
The slot schedule relies on 37.4 core cycles in each 32-bit slot, so
``core_clk`` must not run below its nominal frequency while the links run.
``spi_sclk`` is low when idle. ``scan_clk`` is held low in functional use.

6.2 Clock trees as built
------------------------

The insertion delay and skew of each clock tree were measured by the project's
clock tree check on the final database of run rel26, with the package's
extracted parasitics of each corner, at every register and macro clock pin and
without the on-chip variation derates. The check ran in all four modes at the
slow and fast corners. The ``func`` and ``bist`` modes gave the same figures,
as did ``shift`` and ``capture``, and they are given in the following table.
The targets are at most 3.5 ns of insertion and 0.7 ns of skew (Kerrville-XPT
Specification, section 10.2), and every row meets them.

===============  ==============  ======  =====  ==================  ==========
Clock            Modes           Corner  Sinks  Insertion (ns)      Skew (ns)
===============  ==============  ======  =====  ==================  ==========
``core_clk``     func, bist      slow    12174  2.341 to 2.904      0.564
``link_in_clk``  func, bist      slow    1670   1.966 to 2.201      0.235
``spi_sclk``     func, bist      slow    133    1.340 to 1.485      0.145
``scan_clk``     shift, capture  slow    13977  2.285 to 2.866      0.581
``core_clk``     func, bist      fast    12174  0.976 to 1.172      0.196
``link_in_clk``  func, bist      fast    1670   0.836 to 0.913      0.077
``spi_sclk``     func, bist      fast    133    0.550 to 0.618      0.068
``scan_clk``     shift, capture  fast    13977  0.963 to 1.196      0.233
===============  ==============  ======  =====  ==================  ==========

``link_out_clk`` has no register or macro sink, because it only drives its
pad. The largest skew is 0.581 ns, that of ``scan_clk`` in ``shift`` and
``capture`` at the slow corner, which keeps 119 ps of margin to the target.
That of ``core_clk`` in ``func`` and ``bist`` is 0.564 ns at the same corner.
In both the earliest sink is the lockup latch of scan chain 15
(``scan_lockup_15_1``). The latest sink of ``scan_clk`` is a flop of the SPI
slave's output shift register, and that of ``core_clk`` a register of the path
engine that holds a mirror read value. The sign-off command reads its own
skew figure of 1.25 ns in run rel26, which it measures differently, and the
project's check is the one that judges the target.

The tree builder balances both clock pins of every SRAM (``A_CLK`` and
``A_BIST_CLK``) with the registers, and the flow then takes both pins off the
tree and removes the buffers left without loads. Each SRAM then takes its
clock from the nearest net of the core tree ahead of the clock gates that is
early enough, through a chain of one or two delay cells or buffers
(``*_macro_clock_delay_*``) placed beside its clock pins. The chain is aimed
0.1 ns ahead of the SRAM's earliest read register at the placement estimate,
because the read data leaves the macro late in the period, and it is measured
and built again in up to four rounds. In run rel26 the 11 chains hold 20 cells
and came within 0.05 ns of their aims in the third round. The flow's final
report at the slow corner, with the derates, puts the clock of every SRAM
0.029 to 0.279 ns ahead of its earliest read register. The ``irq`` register is
clocked one level up its branch of the tree, ahead of the mean arrival that
its output budget counts from (section 5.2).

The sign-off command's clock check passed all 32 items in run rel26. Its check
of the registers on port paths finds ``core_clk`` within 0.15 ns and
``link_in_clk`` within 0.09 ns of their mean arrival at the slow corner (at
most 0.5 ns). The ``core_clk`` figure is that of the ``irq`` register. The
worst clock slew is 127.8 ps at the typical corner, against a limit of 150 ps,
and no clock pin is over it.

The clock trees are built for a slew of 0.22 ns at the slow corner. After
routing, the ECO stage times the chip on parasitics extracted and scaled by
corner as sign-off extracts them. It first repairs every driver that comes
within 10% of its slew or capacitance limit in any mode and corner. The pins
of the pad cells are counted apart from the other pins over a limit, because
the board loads them beyond their Liberty limits by design (section 5.1). It
then sizes up cells on paths with under 0.3 ns of setup slack. Every clock
driver whose register clock pins see more than 0.2 ns of slew, or whose SRAM
clock pins see more than 0.5 ns, at the slow corner is sized up by one step,
in up to eight rounds until none is over. A delay cell is put ahead of every
pin whose hold slack in any mode and corner is under 0.03 ns. The stage stops
with an error if any pin outside the pad cells is still over a limit at its
end.

In run rel26 one pin was over a limit before the repair, the output
``A_DOUT[6]`` of the 512x16 SRAM of connection map 2, at 74.2 fF against its
limit of 64 fF on the stage's parasitics. The repair added a buffer about
40 um from that pin and left 17 cells new or changed in all, after which no
pin outside the pad cells was over a limit. The worst setup slack was
-0.200 ns before the stage and 0.026 ns after it sized 24 cells. It sized
11 clock drivers up by one step in its first round, the worst clock pin at
0.226 ns on a register, and no SRAM clock pin was over its aim. It added no
delay cell, because no pin was under the hold margin.


7 Resets
========

7.1 Power-up sequence
---------------------

The chip is brought up in the following steps:

1. Apply both supplies with ``rst_n`` low, ``spi_cs_n`` high, and
   ``test_mode``, ``scan_en`` and ``scan_clk`` low. These three test pins stay
   low in functional use.
2. Start ``core_clk`` and ``link_in_clk``.
3. Release ``rst_n`` with both clocks running and ``spi_cs_n`` high. Each of
   the core and link domains leaves reset at the second rising edge of its own
   clock, and the core then runs its clearing sweep of 512 core cycles (4.5
   us).
4. Start ``link_in_fs`` and the links. The chip locks to the first frame sync
   (Kerrville-XPT Interface Specification, section 2.3).

The project's four-state reset check starts the final netlist of run rel26 from
unknown flops and memories. It found ``irq``, ``spi_io``, ``link_out_fs``,
``link_out_data`` and ``link_out_clk`` known from the end of the clearing
sweep for the two frames that it watches.

No order between VDD and IOVDD was analysed for this chip. The sequence above
assumes both are within their range before ``rst_n`` is released.

7.2 Each reset alone
--------------------

Each reset acts on its own domain, as the Kerrville-XPT Interface
Specification, section 6, states in full. What the board sees and what the
host must do after each are summarized in the following table.

=================  ==============  ===============================  ===============================
Reset              Domain          At the pins                      Afterwards
=================  ==============  ===============================  ===============================
``rst_n`` low      SPI, core and   ``link_out_data``,               the clearing sweep, then the
                   link            ``link_out_fs`` and ``irq`` at   host writes the mirror again
                                   0, ``spi_io`` not driven,
                                   ``link_out_clk`` running
RESET_CONTROL[0]   core alone      output slots send 0 from the     core registers answer not
                                   second slot on,                  ready until the sweep ends,
                                   ``link_out_fs`` goes on          every route, grant, take and
                                                                    report is deleted, the host
                                                                    writes the mirror again
RESET_CONTROL[1]   link alone      ``link_out_data`` and            routes, takes and reports are
                                   ``link_out_fs`` at 0, input      kept, the link locks to
                                   words dropped, no marker         ``link_in_fs`` again, and adds
                                   event                            wait 2,112 link cycles for
                                                                    their group
``spi_cs_n`` high  SPI command     a transaction cut short ends     a write cut short has no
                   state                                            effect
=================  ==============  ===============================  ===============================

The bits of RESET_CONTROL are cleared only by ``rst_n``. A domain reset through
RESET_CONTROL lasts while its bit is 1 and is released through the same
synchronizer as ``rst_n``, so the clock of that domain must run.


8 SPI bring-up
==============

The port is a quad SPI slave in mode 0 at up to 25 MHz, and its transactions
are given in the Kerrville-XPT Interface Specification, section 4.1. The host
starts the chip in the following steps, with the registers of section 4.2 of
that document:

1. Read ID, which must return 0x4B585054, and poll SPI_STATUS until bits 0
   (core ready) and 1 (link ready) are 1.
2. Write every mirror row with the slots that the router controller grants to
   this chip (MIRROR_ROW, MIRROR_DATA_HI, then MIRROR_DATA_LO), waiting for
   CORE_STATUS[19] = 0 between rows.
3. Set CORE_CONTROL[0] to enable ``irq``.
4. Write takes, and read the reports while ``irq`` is high. The routes go on
   air at the page swap after the next ``field_marker`` event.

``spi_cs_n`` must stay high for at least one ``spi_sclk`` period between
transactions. A core write that found the core not ready sets SPI_STATUS[2],
which the host clears through SPI_STATUS_CLEAR. The host must keep reading
reports, because the engine stops while the report FIFO is nearly full
(Kerrville-XPT Interface Specification, section 3.6).

The system must also provide ``field_marker`` from the video reference, high
and low for at least 4 link cycles each and timed against ``link_in_clk``, and
slot grants for this chip on the middle-to-egress links, kept in step with the
mirror.


9 Memory BIST
=============

Memory BIST runs March C- on all 11 macros at once at ``core_clk``. On the
final netlist of run rel26 it was done within 5,827 core cycles (50.7 us) of
its start. That count runs to the end of the first BIST_STATUS read that saw
done, so it includes the polling interval. BIST is started and read in the
following steps:

1. Wait until SPI_STATUS[0] (core ready) is 1.
2. Write BIST_CONTROL[0] = 1. The engine stops, and ``link_out_data`` sends 0
   from at most 10 link cycles after edge 10 of the write, while
   ``link_out_fs`` goes on.
3. Wait 1 us, then poll BIST_STATUS until bit 1 (done) is 1. Bit 0 is 1 while
   BIST runs. BIST begins when the core's slot period in progress ends, and a
   read before that returns the earlier status.
4. Read the pass bits BIST_STATUS[12:2], one for each macro. With every macro
   passing, BIST_STATUS reads 0x00001FFE.
5. Wait until SPI_STATUS[0] is 1 again, after the clearing sweep, and write
   the mirror again.

BIST deletes every route, grant, queued take and unread report, because the
clearing sweep follows it. The order of the pass bits and the cases of a BIST
start while the core is not ready or while BIST runs are given in the
Kerrville-XPT Interface Specification, sections 4.2 and 7.

The result of each macro is given in the following table, where Bit is the
macro's pass bit in BIST_STATUS. The final netlist column is the ``bist``
test on the final netlist of run rel26, which passed from three random starts
and from all ones. The test runs BIST four times, three times with 16 or 32
routes live and once after a core reset inside a link reset, and every macro
passed each time. The last run was done within 5,803 core cycles. The planted
fault column is the SRAM fault testbench, which is the second testbench of
the sign-off configuration. It forces one stuck-at cell into one macro of each
kind while BIST owns that macro. Sign-off ran it on the RTL with the kit's
SRAM models in run rel26, and BIST reported exactly those three macros as
failing (BIST_STATUS[12:2] = 0x37D, done within 5,826 core cycles). Sign-off
does not run it on a netlist. It was run by hand in the simulator on the final
netlist of run rel11s, built as sign-off builds its gate-level simulation with
the testbench's second file added, and gave the same result for every macro
(run 17). That run was made on the earlier layout and was not repeated on the
layouts of releases 1.3 to 1.5.

===  ====================================================  ======  =============  ==========================
Bit  Macro                                                 SRAM    Final netlist  Planted fault             
===  ====================================================  ======  =============  ==========================
2    ``u_core.u_link_datapath.gen_bank[0].sample_bank``    512x32  pass           none, pass
3    ``u_core.u_link_datapath.gen_bank[1].sample_bank``    512x32  pass           word 37 bit 5 at 1, fail
4    ``u_core.u_link_datapath.gen_bank[2].sample_bank``    512x32  pass           none, pass
5    ``u_core.u_link_datapath.gen_bank[3].sample_bank``    512x32  pass           none, pass
6    ``u_core.u_link_datapath.gen_map[0].connection_map``  512x16  pass           none, pass
7    ``u_core.u_link_datapath.gen_map[1].connection_map``  512x16  pass           none, pass
8    ``u_core.u_link_datapath.gen_map[2].connection_map``  512x16  pass           none, pass
9    ``u_core.u_link_datapath.gen_map[3].connection_map``  512x16  pass           word 300 bit 9 at 0, fail
10   ``u_core.u_path_engine.u_route_table_0``              512x32  pass           none, pass
11   ``u_core.u_path_engine.u_route_table_1``              512x32  pass           none, pass
12   ``u_core.u_path_engine.u_mirror``                     256x64  pass           word 200 bit 63 at 1, fail
===  ====================================================  ======  =============  ==========================


10 Test mode and scan
=====================

With ``test_mode`` = 1 every functional clock is replaced by ``scan_clk``, the
reset synchronizers are bypassed and ``link_out_clk`` carries ``scan_clk``.
With ``scan_en`` = 1 as well, the chip shifts 16 scan chains on the pins of the
following table.

=================  ============================================================
Pin                Use in test mode
=================  ============================================================
``test_mode``      1 for the whole test
``scan_en``        1 to shift, 0 to capture
``scan_clk``       25 MHz
``rst_n``          held high while shifting, released with ``scan_clk`` stopped
``link_in_data``   scan in, chain i at ``link_in_data[i]``
``link_out_data``  scan out, chain i at ``link_out_data[i]``
=================  ============================================================

The chains of run rel26 are given in the following table, as the package's
scan chain report gives them. The flow stitches them after global placement,
and the package's scan chain order file lists every flop of each chain in
shift order. The chains hold 13,964 flops, and two lockup latches
(``scan_lockup_8_1`` and ``scan_lockup_15_1``, at positions 741 and 818 of
their chains) sit where chains 8 and 15 pass from one clock domain to the
next. A lockup latch adds no shift cycle, so a chain of n flops shifts in n
cycles.

=====  ========  =====  =====  ========  =====
Chain  Flops     Latch  Chain  Flops     Latch
=====  ========  =====  =====  ========  =====
0      872              8      873       1
1      873              9      873
2      873              10     872
3      873              11     873
4      873              12     873
5      872              13     873
6      873              14     872
7      873              15     873       1
=====  ========  =====  =====  ========  =====

The project's scan flush check shifts 0011 and a marker from ``link_in_data``
to ``link_out_data`` through all 16 chains of the final netlist. In run rel26
every chain shifted them out intact, with lengths of 872 to 873 flops and
13,964 in all, which is every flop of the netlist. The ``chains`` test of the
testbench also passed on the final netlist, from three random starts and from
all ones.

Shift and capture are both timed at 25 MHz (sections 5.3 to 5.5), and the
flow repairs capture beside the functional and shift modes.

10.1 Production test
--------------------

The production test applies stuck-at patterns through the 16 chains with the
protocol of the Kerrville-XPT Interface Specification, section 8, which gives
the pin holds, the pattern sequence and the waveforms. Every capture pattern
holds ``test_mode`` and ``rst_n`` at 1 and the three functional clocks at 0,
loads the chains in 874 cycles of ``scan_clk`` at 25 MHz (one more than the
longest chain of run rel26), drops ``scan_en`` for one capture cycle with the
capture inputs applied and the outputs strobed, and unloads while the next
pattern loads. The first two patterns are
the chain test, which shifts 0011 through every chain twice with no capture
cycle. The last is the reset pattern, which pulses ``rst_n`` low with
``scan_clk`` held low in place of a capture cycle. ``link_out_clk`` carries
``scan_clk`` and is not strobed, and the ``spi_io`` pins are driven by the
tester, since their drivers are off in test mode.

``make handoff`` makes the patterns from the final netlist and writes them in
STIL (IEEE 1450) as ``kerrville_xpt.stil``, with the chains, the scan cells in
shift order, the waveform table, the holds and the reset procedure, and the
fault report as ``kerrville_xpt.faults.rpt``. The STIL file of run rel26
holds 5,986 patterns in 174 MB, so it is not committed. ``make handoff``
rebuilds it from the same final netlist. The pattern generator has a fixed
seed, and repeated runs on one netlist, with 8 or 4 threads, have made the
same patterns (Run 21). The fault report committed as
``handoff/kerrville_xpt.faults.rpt`` is that of run rel26.

The fault model and the classes are those of the Kerrville-XPT
Specification, section 11. The results of run rel26 on the final netlist are
given in the following table, in faults counted uncollapsed and collapsed.

=====  ==================================================  ===========  =========
Class  Name                                                Uncollapsed  Collapsed
=====  ==================================================  ===========  =========
DS     detected by simulation                              409,241      291,340
DI     detected by implication                             88,975       77,776
UU     unused                                              1,330        1,330
UT     tied                                                3,901        3,363
UB     blocked                                             0            0
UR     redundant                                           800          707
AU     ATPG-untestable                                     17,678       8,830
AB     aborted                                             11           11
all    every fault                                         521,936      383,357
=====  ==================================================  ===========  =========

The fault coverage is 95.46% (96.29% collapsed) and the test coverage 96.57%
(97.66% collapsed), above the target of 95%. The test of 5,986 patterns
takes 5,238,624 cycles of 40 ns, which is 209.5 ms at 25 MHz. The reset
pattern detects 17,179 faults, the clear pins and the reset distribution,
that no capture pattern detects. Most of the untestable faults lie in the
logic that only drives the SRAMs' inputs, which is not observed, and in the
logic behind their outputs, which sees unknown values. The memories
themselves are tested by the memory BIST of section 9, which runs beside the
scan test in the ``bist`` mode.

The scan test leaves out transition faults, the faults behind the SRAM
outputs and in the logic that feeds only their inputs, the SRAM arrays (left
to BIST), the pads, and the functional clock inputs of the test clock muxes.
The release of ``rst_n`` in the reset procedure comes 35 ns before the next
``scan_clk`` edge and is not timed by sign-off.


11 Hand-off package
===================

``make handoff`` builds the package into ``build/handoff/`` from the final
database, netlists and parasitics of the layout as they stand, and rebuilds
nothing of the layout. The files of the package made from run rel26 are listed
in the following table. Each is named ``kerrville_xpt`` with the suffix given.

===========================  ==================================================
File                         Content
===========================  ==================================================
``.gds``                     final layout with seal ring and metal fill
``.def``                     final placed and routed layout (section 3)
``.v``                       final netlist, without bond pads and without the
                             core's fillers and decaps
``.pg.v``                    final netlist with the supply ports VDD, VSS,
                             IOVDD and IOVSS connected
``.synth.v``                 netlist after synthesis
``_<corner>.spef``           parasitics at the slow, typical and fast corners
``.lef``                     abstract of the die, 2,710 um square, with each
                             signal pin on the TopMetal1 of its bond pad
``_<corner>.lib``            timing model at each corner, with the functional
                             arcs and the arcs of ``scan_clk`` in shift and
                             capture
``.func.sdc``,               standalone constraints of each mode (section 5)
``.shift.sdc``,
``.bist.sdc``,
``.capture.sdc``
``.pinout.csv``              pinout (section 4)
``.scan.rpt``,               scan chains and the order of their flops
``.scan.csv``                (section 10)
``.stil``                    stuck-at patterns in STIL (section 10.1)
``.faults.rpt``              fault classes, coverage and untestable groups of
                             the patterns (section 10.1)
``.power.rpt``,              power and static drop of the three workloads
``.ir.rpt``                  (section 2)
``.manifest``                SHA-256 checksum of every file, with the commit
                             and the database that the package was made from
===========================  ==================================================

The parasitics are extracted afresh from the final layout with the kit's
extraction rules and the via resistance of the technology LEF, as sign-off
extracts them, and the capacitance is scaled by 1.12 at the slow and 0.88 at
the fast corner, as sign-off times those corners. Where the ``scan_clk`` arcs
of shift and capture differ, each holds under a ``when`` condition of its own
mode's case analysis. The abstract's obstructions are cut back from the shape
of every pin. ``make handoff`` reads the abstract back in the router as a
placed block, and stops unless every pin is clear of the obstructions on its
layer and every signal pin has an access point. In run rel26 all 55 pins
were clear, and every signal pin had an access point.

The manifest is checked in the package folder with the following command.

.. code-block:: sh

   grep -v '^#' kerrville_xpt.manifest | sha256sum -c

``make handoff-verify`` compares the files that a sign-off run read with the
manifest, so that the run is seen to judge the GDS, DEF and netlists that were
handed over. In run rel26 the manifest holds 23 files from commit ddaf5eb, and
the 12 package files that sign-off read match it. The text views (abstract,
timing models, constraints and pinout) are also committed under ``handoff/``,
and sign-off holds them to what ``make handoff`` builds, the timing models
entry by entry and the others byte for byte, so a later change that moves
them shows in sign-off. In run rel26 all 9 committed views equalled the ones
built. The large files (GDS, DEF, netlists and parasitics) are not committed,
and the manifest identifies them.
..
   -----------------------------------------------------------------------------
   specification.rst    Design specification with floorplan and clocking
   -----------------------------------------------------------------------------

###########################
Kerrville-XPT Specification
###########################

Kerrville-XPT is the ingress stage of a time-space-time audio router. Sixteen
of these chips feed 16 middle devices, which feed the egress devices. Each
chip takes 16 input links of 64 channels, stores every channel for one frame,
and sends it on one of its 16 output links (link m leads to middle device m)
in the output slot that its path setup engine chose. The slot must be free on
both hops, on this chip's output link and on the middle device's link toward
the route's egress device. The chip is one flat IHP SG13G2 design, top module
``kerrville_xpt`` with the core ``xpt_core`` inside a ring of 88 pads. It runs
at 115 MHz with 11 single-port SRAMs and about 32,000 cells.

The pins, frame format, registers and the outcome of every request are given
in the Kerrville-XPT Interface Specification and are not repeated here.


1 Block structure
=================

The units of the core, in the order of the data flow from west to east, and
the control units are listed in the following table.

================================  ======  ======  ===============================================================
Unit                              Count   Domain  Function
================================  ======  ======  ===============================================================
``frame_timer``                   1       link    slot and frame counts from ``link_in_fs``, output frame offset,
                                                  marker sampling
``link_rx``                       16      link    shifts in 32 bits, holds the word for one slot, toggles a ready
                                                  flag
``ingress_writer``                1       core    synchronizes the flags and writes 4 words a slot into each bank
sample bank                       4       core    512x32, two frames of 256 channels
``egress_reader``                 1       core    for the next slot reads 16 map entries, then up to 16 bank
                                                  words, and stages them east
connection map                    4       core    512x16, active and shadow page of 4 output links each
``link_tx``                       16      link    loads its staged word at the slot boundary and shifts it out
``page_control``                  1       core    marker, page swap, hold frames and copy-forward
``group_power``                   1       both    bank group on-timers and enables
``path_engine``                   1       core    free search, repack, commit, release, mirror access
route table                       2       core    512x32, the source and destination of each placement
occupancy mirror                  1       core    256x64, the slots granted to this chip on each middle-to-egress
                                                  link
``take_queue``, ``report_fifo``   1 each  core    ``QUEUE_DEPTH`` entries of 36 and 64 bits
``spi_slave``, ``spi_registers``  1 each  SPI     quad SPI command decoding and the SPI-domain registers
``core_registers``                1       core    the core registers and the SPI crossing
``memory_bist``                   1       core    March C- on all 11 macros through a registered collar at each
``core_sequencer``                1       core    reset, clearing sweep and BIST sequencing
================================  ======  ======  ===============================================================

The memories are organized as in the following table. They are the kit's
single-port macros RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist
and RM_IHPSG13_1P_256x64_c2_bm_bist, each wrapped with its read data registered
at its pins.

================  ======  ===================  =========================  ==============================================
Memory            Macro   Selection            Address                    Entry
================  ======  ===================  =========================  ==============================================
sample bank b     512x32  b = input link[3:2]  {frame parity, link[1:0],  the 32-bit word
                                               slot[5:0]}
connection map j  512x16  j = m[3:2]           {page, m[1:0], t[5:0]}     [15] valid, [14:12] hold count, [9:0] source
route table r     512x32  r = m[3]             {m[2:0], t[5:0]}           [31] valid, [23:14] source, [13:0] destination
occupancy mirror  256x64                       row {m, e}                 bit t, slot t granted
================  ======  ===================  =========================  ==============================================


2 Data path and frame timing
============================

2.1 Slot schedule
-----------------

A frame is 2,048 link cycles (20.83 us) of 64 slots, and a slot is 32 link
cycles (325.5 ns) or 37.4 core cycles. Each ``link_rx`` completes a word at
the end of an input slot and holds it for the next slot, in which
``ingress_writer`` writes it into its bank half {frame parity}. The words for
output slot t are read during output slot t - 1 (the read-ahead) and loaded
into ``link_tx`` at the start of slot t.

The output frame starts 64 link cycles (two slots) after the input frame, so
output slot t - 1 coincides with input slot t + 1. The write of input slot s
therefore falls in input slot s + 1, and the reads for output slot t in input
slot t + 1 (counted modulo 64). The read-ahead of output slot 0 of frame k
falls in input slot 1 of frame k, one slot after the last word of frame k - 1
was written. The read-ahead of output slot 63 falls in input slot 0 of frame
k + 1, one slot before the first word of frame k + 1 is written into the same
bank half. The reads are done early in the slot, so about 20 link cycles
separate them from that write. One slot of offset would make the read of slot
0 meet the write of slot 63 of the frame before, so two slots is the least
offset that works.

2.2 Memory access per slot
--------------------------

A bank has 37.4 core cycles a slot and needs 4 writes and at most 16 reads,
so one single-port macro serves with 17 cycles to spare. A map needs 4 reads a
slot, 8 in a hold frame, so the engine's writes and the copy-forward fit in the
remaining 29 or more cycles. The macros' clock-to-output time at the slow
corner is 5.2 to 6.4 ns of the 8.695 ns period, so each read is registered at
the macro pins with no logic between, and the macro clock pin is clocked no
later than that register. The sample words cross the die from the banks to
``link_tx`` in two registered stages.

2.3 Crossing to the link domain
-------------------------------

The staged words for slot t are held stable from the end of the read-ahead
until ``link_tx`` loads them at the slot boundary, which a synchronized flag
from the link domain marks. An output link with no route in the active page
(and no hold frame) has its ``link_tx`` clock stopped and sends 0.


3 Path setup
============

3.1 Engine state
----------------

The engine keeps, in flops, the state of the latest (shadow) page that the
searches need. It is listed in the following table.

====================  ==============  =====================================================
State                 Size            Meaning
====================  ==============  =====================================================
``used[m][t]``        1,024 bits      slot (m, t) is used by a route of this chip
``egress_tag[m][t]``  1,024 x 4 bits  egress device of the route at (m, t)
``changed[m][t]``     1,024 bits      the shadow entry of (m, t) was written since the last
                                      copy-forward
``hint[{m, e}]``      256 bits        mirror row {m, e} may hold a free slot
====================  ==============  =====================================================

A slot (m, t) is free toward e when mirror bit t of row {m, e} is 1 and both
``used`` and ``changed`` are 0. A changed slot is never reused or moved before
the copy-forward, which keeps the hold counts of one field consistent (a route
moved in this field is not moved again, and a slot whose old copy is still on
air is not given to another route).

3.2 Add
-------

An add (source, destination toward egress e) searches the middles m = 0 to 15
in order, skipping the rows whose hint is 0. Mirror row {m, e} is read, one row
a cycle, and registered. It is ANDed with the inverse of ``used[m]`` and
``changed[m]``, selected a cycle ahead and bypassed when the cycle before
reserved a slot in the same row. The lowest set bit gives t. In the same cycle
``used[m][t]``, ``egress_tag[m][t]`` and ``changed[m][t]`` are set, so the next
search sees the reservation. A row that gives no free slot clears its hint.
The take then writes the route table entry, the shadow map entry (valid, hold
count 0, source) and a PLACED report with switch frame 0. From the cycle it
leaves the queue to its last write, an add with no repack takes at most 24 core
cycles.

3.3 Repack
----------

When no middle has a free slot toward e, the engine moves routes of this chip.
A candidate is a slot (m, t) that is granted toward e, used and not changed.
Its route X has egress g = ``egress_tag[m][t]`` and can move to any slot on
another middle m' that is free toward g. Because the tags are in flops, all 64
candidates of one mirror row are tested in one cycle against the hints of their
own egress devices, and only a candidate with a possible target costs a mirror
read. A target that is itself a candidate can be moved again, which gives a
chain of up to four moves. Reservations made during the search are logged and
undone if the chain fails. The plan is committed only when it is complete, and
the whole take ends within 128 core cycles of leaving the queue. A take with no
plan in that time is reported BLOCKED and changes nothing.

3.4 Chain commit and hold counts
--------------------------------

The moves of a chain are numbered j = 1 to k from the free end, so that move 1
goes into the free slot. The free slot is written with hold count 0 (MOVED,
switch frame 0). The slot left by move j is written with the route that takes
it over and hold count j, which is the route of move j + 1 (MOVED, switch frame
j) or the new route (PLACED, switch frame k). Every written slot gets
``changed`` set. In output frame f after the swap, ``egress_reader`` reads a
slot whose active entry has hold count j > f from the old page instead. Each
moved route is therefore sent from both placements in exactly one frame, and
the chain switches one move a frame.

3.5 Release and replace
-----------------------

A release (placement, destination) acts only when the route table entry at the
placement is valid with the same destination. Then the shadow map entry becomes
invalid with its hold count kept, the route table entry becomes invalid,
``used`` is cleared, ``changed`` is set, and every hint {m, e'} of the middle
is set because the slot may be free toward any egress. Otherwise nothing
changes and the report is STALE.

A replace is a release followed by an add in one request. The slot just
released counts as free for the add although it is changed, and it keeps its
hold count. If the release is stale, the replace ends with STALE. Because the
two halves cannot fall on two sides of a swap, the destination is never silent
for a field.

3.6 Mirror access
-----------------

The mirror and the route table are written only by the engine, and by the
clearing sweep and BIST. A mirror write is done between requests and when the
report FIFO has room for one report, so no search sees two versions of a row.
A bit that would be cleared is kept when (m, t) is used toward e or changed,
and one REFUSED report is written if any bit was kept. The hint of the row is
then set to (written row AND NOT used AND NOT changed) != 0. A read-back reads
the row between requests into a holding register.


4 Page swap
===========

4.1 Swap conditions
-------------------

A marker event is sampled in the link domain and carried into the core, and
from then on the engine starts no new request. At the read-ahead of slot 0 of
the next output frame (during output slot 63), the swap happens when all of
the following hold:

a. a marker event is pending,
b. no take is in progress,
c. the shadow page was written since the last swap,
d. every bank group used by the new active page has been on for at least 2,112
   link cycles.

Then the reader and the engine change page together, and the first output
frame after the marker goes out on the new page. If (a) holds and (c) does not,
the marker is consumed with no swap. If (b) or (d) fails, the swap is tried at
the next read-ahead of slot 0.

4.2 Take blackout
-----------------

The engine starts no take while the read-ahead in progress is for output slot
60, 61, 62 or 63. Four slots are 149.7 core cycles, more than the 128 cycles
of the longest take, so (b) always holds at the read-ahead of slot 0. An add
waits at the head of the queue until its source group has been on for 2,112
link cycles, so (d) always holds as well. The swap therefore never slips a
frame in normal operation, and the two checks remain as guards.

4.3 Hold frames and copy-forward
--------------------------------

In output frame f after the swap, a slot whose new active entry has hold count
j > f is read from the old page, which still holds its previous route. After as
many frames as the largest hold count of the new page, the shadow page is made
equal to the active page with every hold count 0. The copy-forward takes 256
entries a map in the cycles that the reader leaves free, about a quarter of a
frame. Then every ``changed`` mark is cleared, every hint is set and the engine
resumes.

4.4 Throughput
--------------

The engine stops from the marker to the end of the copy-forward, at most one
frame before the swap, four hold frames and the copy-forward, so about six
frames (125 us) of each video field of 16.68 ms. Thirty-two takes of 128
cycles need 4,096 core cycles (36 us), and the wait for a bank group adds
2,112 link cycles (21.5 us) for each group switched on. A full queue is
therefore placed well within one field.


5 Clocks and crossings
======================

The clocks are given in the following table.

================  =========  =================================  ==============================================================
Clock             Source     Registers                          Structure
================  =========  =================================  ==============================================================
``core_clk``      north pad  engine, memories, reader, writer,  one tree, clock gates next to their registers
                             registers, BIST
``link_in_clk``   west pad   receive strip (west), transmit     one tree with two balanced branches
                             strip (east), frame timer
``link_out_clk``  east pad   none                               transmit branch of ``link_in_clk`` through a pad of the data's
                                                                type
``spi_sclk``      north pad  SPI shift and command logic        small tree near the SPI pads
``scan_clk``      south pad  all, in test mode                  one test clock mux at each functional clock root
================  =========  =================================  ==============================================================

The three functional clocks are asynchronous. Every crossing uses a wrapped
two-flop synchronizer for a flag, or data held stable until a synchronized
flag says that it is valid. Each is bounded by a maximum delay that ignores
clock latency, with its hold check removed. There are no clock groups. The
crossings are listed in the following table.

====  ====  =============================================================
From  To    Signals
====  ====  =============================================================
link  core  word-ready toggles of ``link_rx``, slot timing, marker event,
            group ready
core  link  staged words and their load flag, group enables, output link
            enables
SPI   core  register command, address and write data, soft reset requests
core  SPI   read data, answered, core ready
SPI   link  link reset request
link  SPI   link ready
====  ====  =============================================================


6 Resets and clearing
=====================

``rst_n`` resets the core and link domains through their own reset
synchronizers and the SPI domain directly. ``spi_sclk`` runs only during a
transaction, so a synchronizer on it would release during the first command
and lose its first bits. The SPI registers are therefore reset by ``rst_n``
alone, which is released while ``spi_cs_n`` is high, and the command state is
cleared while ``spi_cs_n`` is high. The core and link reset bits of
RESET_CONTROL live in the SPI domain, so that they survive the resets they
make. Each is ANDed with ``rst_n`` before its domain's synchronizer. In test
mode the synchronizers are bypassed.

After ``rst_n``, after a core reset and after BIST, ``core_sequencer`` runs the
clearing sweep. It writes 0 into both pages of every map, the route table and
the mirror, all macros at once in 512 cycles, and clears ``used``,
``egress_tag``, ``changed``, ``hint``, the take queue, the report FIFO, the
swap, group and hold-frame state. No macro content outlives the flops that
describe it, so a reset or BIST deletes every route.


7 Modes
=======

The timing modes are given in the following table.

=========  ==================================  ================================================================
Mode       Setting                             Clocks timed
=========  ==================================  ================================================================
``func``   ``test_mode`` = 0, ``scan_en`` =    ``core_clk``, ``link_in_clk``, ``link_out_clk``, ``spi_sclk``
           0, BIST idle
``shift``  ``test_mode`` = 1, ``scan_en`` = 1  ``scan_clk`` at 25 MHz through every domain's test clock mux
``bist``   ``test_mode`` = 0, BIST running     as ``func``, with ``memory_bist`` driving the macros' BIST ports
=========  ==================================  ================================================================

In shift mode 16 chains of about 460 flops run from ``link_in_data[i]`` to
``link_out_data[i]``, with lockup latches where a chain changes clock domain.
The output pads take the chain ends while ``test_mode`` and ``scan_en`` are
both 1. The chains are stitched by the flow after global placement, and every
clock gate is enabled by ``scan_en`` during the shift.

Memory BIST stops the engine and the reader and holds the link outputs low.
Every macro is disabled for a cycle before and after its BIST enable changes,
as the macro's datasheet requires. ``memory_bist`` broadcasts one command a
cycle, and a registered collar beside each macro applies it and compares the
read data two cycles later. The March C- algorithm makes 10 passes of the
largest macro's 512 words. A pass bit per macro and a done bit are kept, and
the clearing sweep follows.


8 Power and clock gating
========================

Clock gating carries the power targets. Every register group (each occupancy
row, each queue and report entry, each ``link_rx`` and ``link_tx``, each
staging word) is behind an integrated clock gate placed beside its registers,
not near the root, and at least 90% of flops are gated. Group g is bank g with
``link_rx`` 4g to 4g + 3, and it is on while a valid entry of either page has
its source in the group, or an add at the head of the queue has. A map is read
only while its active page has a valid entry, and a ``link_tx`` is clocked only
while its output link carries a route in the active page or sends a hold
frame. In idle no macro is enabled outside BIST.

The power targets are checked with three testbench workloads, full load (16
links, 1,024 routes, a salvo in progress), quarter load (4 input links, 256
routes) and idle (links clocked, no routes). Idle standard-cell power must be
at most 15% of the full-load figure, and quarter-load core power with the
macros at most 40% of the full-load figure.


9 Floorplan
===========

9.1 Die and core size
---------------------

A side of the pad ring holds 22 pads of 80 um between two corner cells of
180 um. The kit places the 70 um bond pads outside the pad cells and needs
70 um for the seal ring, so each side of the die holds 2 x (70 + 70 + 180) um
of ring, 1,760 um of pads and at least 1 um of I/O filler beside every pad.
That is 2,423 um, rounded up to 2,430 um so that pads and fillers stay on whole
microns. From the die edge inward, each side holds the seal ring, the bond pads,
the pad cells and a 40 um gap, 360 um in all, which leaves a core of 1,710 um
square.

The core must also hold the cells at a starting utilization of 53%, counted as
the cell area after scan insertion plus the macro area, over the core area
less the 300 x 300 um keep-out. The macro areas are given in the following
table.

======  ===============  =====  ==========
Macro   Size (um)        Count  Area (um2)
======  ===============  =====  ==========
512x32  416.64 x 191.34  6      478,320
512x16  236.80 x 191.34  4      181,237
256x64  784.48 x 118.78  1      93,181
total                    11     752,738
======  ===============  =====  ==========

A core of 1,710 um has 2,924,100 um2, less 90,000 um2 of keep-out, and 53% of
that is 1,502,000 um2. This leaves about 749,000 um2 for cells after scan
insertion, which the planned 32,000 cells fit at an average of 23 um2 with
scan flops of 63.5 um2. The floorplan computes both sizes from the synthesized
netlist and takes the larger, so the pad ring sets the die unless the cells
need more, and the core follows with the same 360 um of ring on each side.

9.2 Placement
-------------

The macros and strips are placed along the data flow, as given in the
following table. Coordinates are from the core's southwest corner.

========================  ================================================================
Object                    Place
========================  ================================================================
process monitor keep-out  x 0 to 300, y 0 to 300 um, no cells, routing blocked on Metal1
                          to Metal5
sample banks              a column about 100 um in from the west edge above the keep-out,
                          pin edges facing in pairs across 70 um channels
``link_rx`` strip         between the west edge and the banks
connection maps           a column about 100 um in from the east edge, paired as the banks
``link_tx`` strip         between the maps and the east edge
occupancy mirror          flush with the north edge, centered, pins facing south to the
                          engine
route tables              flush with the south edge east of the keep-out, pins facing
                          north
engine, queue, reports    center, just south of the mirror
SPI and registers         north, near the SPI pads
========================  ================================================================

The pads are placed by side as given in the following table.

=====  ================================================================
Side   Pads (22 a side)
=====  ================================================================
west   reserved pad next to the keep-out, 16 ``link_in_data``,
       ``link_in_clk`` in the middle, ``link_in_fs``, core VDD, core
       VSS, I/O VDD
north  ``core_clk`` near the middle, ``rst_n``, ``field_marker``,
       ``spi_sclk``, ``spi_cs_n``, 4 ``spi_io``, ``irq``, 2 core VDD, 2
       core VSS, 4 I/O VDD, 4 I/O VSS
east   16 ``link_out_data``, ``link_out_clk`` in the middle,
       ``link_out_fs``, core VDD, core VSS, I/O VDD, I/O VSS
south  reserved pad next to the keep-out, ``test_mode``, ``scan_en``,
       ``scan_clk``, core VDD, core VSS, 8 I/O VDD, 8 I/O VSS
=====  ================================================================

This gives 5 core VDD and 5 core VSS pads, with one of each on every side.
Positions that carry no signal hold I/O supply pads, which also strengthen the
ring supply near the output drivers.

9.3 Power grid and routing
--------------------------

The grid has Metal1 rails, Metal5 straps across the Metal4 supply pins of
every macro, vertical TopMetal1 stripes spaced to leave TopMetal1 tracks for
signals, and horizontal TopMetal2 stripes for power only. A core ring on
TopMetal1 and TopMetal2 joins each core supply pad. Signals route on Metal1 to
Metal5 and on TopMetal1. The GDS gets the kit's seal ring and fill.


10 Budgets
==========

10.1 Port budgets
-----------------

The port budgets of the Interface Specification, section 1.3, lead to the
design choices in the following table. Setup uncertainty is 3% of each period
and hold uncertainty 50 ps.

=============================  =================================  ================================================================
Port                           Budget                             Derivation and consequence
=============================  =================================  ================================================================
link inputs, ``field_marker``  4.6 ns max, 1.0 ns min against     10.172 - 0.306 - 4.6 = 5.27 ns for the pad and the wire to the
                               ``link_in_clk`` at the pin         receive registers, which sit at the west edge. For hold, 1.0 ns
                                                                  against a balanced tree of 1 to 1.6 ns at the fast corner fails
                                                                  by up to 0.7 ns, so delay cells are placed at the
                                                                  ``link_in_data`` pads, paid from about 4 ns of setup slack.
link outputs                   4.1 ns with 10 pF against          The data and the forwarded clock leave through the same branch
                               ``link_out_clk`` at its pin        and pad type, so their delays cancel and 10.172 - 0.306 - 4.1 =
                                                                  5.77 ns remain for clock to output and the difference of the
                                                                  pads. At the fast corner the data pad falls in 1.50 ns while the
                                                                  clock pad rises in 1.84 ns, about -0.4 ns of hold at zero skew,
                                                                  so delay cells are placed at the ``link_out_data`` pads, paid
                                                                  from about 4.6 ns of setup slack.
SPI                            20 ns in and out against           40 - 1.2 - 20 = 18.8 ns in each direction, ample for a small
                               ``spi_sclk``                       tree next to the pads.
``irq``                        4.0 ns with 5 pF against the mean  From the pin, 8.695 - 0.261 - 4.0 = 4.43 ns would have to hold
                               arrival of ``core_clk``            the clock insertion, about 0.5 ns of clock to output and 3.4 ns
                                                                  of pad delay at the slow corner, with 5% OCV, leaving about 0.1
                                                                  ns for a tree of 5,000 registers. The controller takes its clock
                                                                  from the same board distribution, so the budget counts from the
                                                                  mean arrival and the ``irq`` register sits at the pad.
scan                           10 ns in and out against           40 ns period, ample. Lockup latches separate the clock domains
                               ``scan_clk``                       on a chain.
=============================  =================================  ================================================================

10.2 Clocks
-----------

Insertion delay is at most 3.5 ns and skew within 0.7 ns for every clock.
Registers on port paths lie within 0.3 ns of the mean arrival for the link
clock and within 0.5 ns for the core clock. The link tree is balanced for this
reason, and its hold at the pads is fixed with delay cells as above. Gates
near a clock root lengthen the insertion delay, so only the test clock mux sits
at the root and every clock gate sits beside its registers.

10.3 IR drop
------------

The static drop must be under 2% of the supply per rail at 1.25 times the
full-load power. Static drop scales with current, so the limit at full-load
power is 2% / 1.25 = 1.6%, which is 19 mV on 1.2 V. The chip is one level, so
the whole budget belongs to it.

10.4 Throughput
---------------

The engine budgets are 24 core cycles for a take without repack and 128 for a
take with up to four moves, from leaving the queue to the last write, and 32
takes within one video field. The testbench prints them as ``place_cycles``,
``repack_cycles``, ``salvo_cycles`` and ``latency_frames``, and TAKE_CYCLES
gives the cycles of each take.

..
   -----------------------------------------------------------------------------
   specification.rst    Design specification with floorplan and clocking
   -----------------------------------------------------------------------------

###########################
Kerrville-XPT Specification
###########################

Kerrville-XPT is the ingress stage of a time-space-time audio router. Sixteen
of these chips feed 16 middle devices, which feed the egress devices. Each chip
takes 16 input links of 64 channels, stores every channel for one frame, and
sends it on one of its 16 output links (link m leads to middle device m) in the
output slot that its path setup engine chose. The slot must be free on both
hops, on this chip's output link and on the middle device's link toward the
route's egress device. The chip is one flat IHP SG13G2 design, top module
``kerrville_xpt`` with the core ``xpt_core`` inside a ring of 88 pads. It runs
at 115 MHz with 11 single-port SRAMs. About 32,000 cells were first planned;
the planned size is corrected to the first synthesis at the smallest accepted
queue depth, about 50,300 logic cells (section 9.1).

The pins, frame format, registers and the outcome of every request are given in
the Kerrville-XPT Interface Specification and are not repeated here.


1 Block structure
=================

The units of the core, in the order of the data flow from west to east, and the
control units are listed in the following table.

================================  ======  ======  ===============================================================
Unit                              Count   Domain  Function
================================  ======  ======  ===============================================================
``frame_timer``                   1       link    bit, slot and frame counts from ``link_in_fs``, slot tick,
                                                  output frame sync, marker edge
``link_rx``                       16      link    shifts in 32 bits and holds the word for one slot
``datapath_slot_sequencer``       1       core    runs one core period for each slot tick
``ingress_writer``                1       core    captures the 16 words of a slot and writes 4 into each bank
sample bank                       4       core    512x32, two frames of 256 channels
``egress_reader``                 1       core    for the next slot reads 16 map entries, then up to 16 bank
                                                  words, and stages them east
connection map                    4       core    512x16, active and shadow page of 4 output links each
``link_tx``                       16      link    loads its staged word at the slot boundary and shifts it out
``page_control``                  1       core    marker, page swap, hold frames and copy-forward
``datapath_map_writer``           1       core    queue of 8 engine writes into the shadow page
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
single-port macros RM_IHPSG13_1P_512x32_c2_bm_bist,
RM_IHPSG13_1P_512x16_c2_bm_bist and RM_IHPSG13_1P_256x64_c2_bm_bist, each
wrapped with its read data registered at its pins.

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
cycles (325.5 ns) or 37.4 core cycles. Each ``link_rx`` completes the word of
input slot s at the end of that slot and holds it for the next slot. Nine link
cycles before each slot boundary, ``frame_timer`` flips a slot tick that
carries the slot index, the frame parity and a first-frame flag into the core.
The synchronized tick of input slot s starts one core period. The period
captures the input words of slot s once they are complete, and reads the words
for output slot s, which starts two slots after input slot s. Its schedule is
given in the following table, in core cycles from its start. A ``link_in_fs``
at another position can bring the next tick as early as 22 link cycles after
the last one, which cuts the period in progress short. That period belongs to
the broken frame, and the copy-forward does again a group that the cut leaves
unfinished (section 4.3).

============  ==============================================================
Cycles        Action
============  ==============================================================
0             slot index, parity and first-frame flag taken from the link
              domain
1             swap, hold-frame and copy-forward decision in the period of
              output slot 0
2 to 5        active page entries of map lanes 0 to 3, all four maps at once
6 to 9        old page entries where the hold count exceeds the frames since
              the swap
11 to 26      bank read for output link m = cycle - 11
15 to 30      staging word of link m written, two registered stages east of
              the bank
30            staging toggle flips toward the link domain
27 to 30      the four input words of each bank group written into its bank
12 to 35      copy-forward, 12 entries a map in each period
other cycles  engine writes from the write queue
============  ==============================================================

The output frame starts 64 link cycles (two slots) after the input frame. Input
slot s of frame k is written into bank half parity(k), and output frame k reads
half parity(k - 1), so every route has one frame of latency. The schedule
leaves 37 core cycles between the last read of a bank half and the first write
into it, and 17 core cycles between the write of input slot 63 and its first
read, at the slow corner with the longest synchronizer delay. With one slot of
offset the read of output slot 0 would meet the write of input slot 63 of the
same frame, so two slots is the least offset that works.

2.2 Memory access per slot
--------------------------

A bank has 37.4 core cycles a slot and needs 4 writes and at most 16 reads, so
one single-port macro serves with 17 cycles to spare. A map needs 4 reads a
slot, 8 in a hold frame, and the copy-forward and the engine's writes take the
remaining cycles. The engine writes at most one entry a cycle and 6 a take,
into a queue of 8 that is written in order. A write that keeps the hold count
reads the shadow entry first. The macros' clock-to-output time at the slow
corner is 5.2 to 6.4 ns of the 8.695 ns period, so each read is registered at
the macro pins with no logic between, and the macro clock pin is clocked no
later than that register. The sample words cross the die from the banks to the
staging registers in two registered stages.

2.3 Crossing to the link domain
-------------------------------

Each staging word is written once in a period and then held until the
``link_tx`` load, at least 112 ns later. The link domain loads ``link_tx`` at
the slot boundary only when it has seen a fresh staging toggle, so a slot that
the core missed goes out as zeros instead of a stale word. An output link with
no route in the active page, and no hold frame, has its ``link_tx`` clock
stopped and sends 0. Output frame 0 after the link locks carries 0 in every
slot, because the core reads nothing for it.


3 Path setup
============

3.1 Engine state
----------------

The engine keeps, in flops, the state of the latest (shadow) page that the
searches need. It is listed in the following table.

=======================  ==============  ========================================================
State                    Size            Meaning
=======================  ==============  ========================================================
``used[m][t]``           1,024 bits      slot (m, t) is used by a route of this chip
``egress_tag[m][t]``     1,024 x 4 bits  egress device of the route at (m, t)
``changed[m][t]``        1,024 bits      the shadow entry of (m, t) was written since the last
                                         copy-forward
``hint[{m, e}]``         256 bits        mirror row {m, e} may hold a free slot
movable flag             16 bits         middle m may hold a movable route (used and not changed)
repack needs, rows read  512 + 256 bits  per take, cleared when the take leaves the queue
=======================  ==============  ========================================================

A slot (m, t) is free toward e when mirror bit t of row {m, e} is 1 and both
``used`` and ``changed`` are 0. A changed slot is never reused or moved before
the copy-forward, which keeps the hold counts of one field consistent (a route
moved in this field is not moved again, and a slot whose old copy is still on
air is not given to another route).

3.2 Free search
---------------

An add (source, destination toward egress e) first looks for a free slot. The
middles m whose hint {m, e} is 1 are taken in increasing order, and mirror row
{m, e} is read for each, one row a cycle with two reads in flight. The row
arrives registered from the macro and is ANDed with the inverse of the local
busy row (``used[m]`` OR ``changed[m]``), which is loaded into a register a
cycle ahead. The lowest set bit gives t, and in that cycle ``used[m][t]``,
``changed[m][t]`` and ``egress_tag[m][t]`` are set, so that the next search
sees the reservation. No bypass of the preselected row is needed, because a
reservation ends the scan and drops the reads in flight, and the next row read
comes at least two cycles later, when the flops already hold the reservation. A
row that arrives with no free slot clears its hint, and the reservation of the
last free slot of a row clears it too. The take then writes the route table
entry, the shadow map entry (valid, hold count 0, source) and a PLACED report
with switch frame 0 in one cycle. Counting the cycle in which the take leaves
the queue as cycle 0, the rows are issued from cycle 1 and each arrives two
cycles later. If the i-th hinted row holds the first free slot, the last write
is in cycle i + 3, so at most in cycle 19 against the budget of 24. With n
hinted rows and none free, the repack starts in cycle n + 4.

After each copy-forward every hint is set, and the engine then reads all 256
mirror rows in row order and sets each hint exactly, taking the movable flag of
each middle at the same time. This takes about 260 cycles, pauses while the
engine is stopped, and comes before any mirror access or take. When idle, the
engine serves the hint refresh, a mirror write, a mirror read-back and a take,
in that order.

3.3 Repack search order
-----------------------

When no middle has a free slot toward e, the engine moves routes of this chip.
A need (g, x) stands for a route with egress g on middle x that has to leave
its slot, and it can go to a slot toward g on any middle other than x. The new
route is the need of level 0 (egress e, no middle excluded). A route is movable
when its slot is used and not changed. The engine searches level by level, so
that it always finds a shortest chain, in the following order:

1. Level L (0 to 3) reads one mirror row a cycle, lowest egress first and then
   lowest middle. At level 0 these are the rows {m, e} of every middle whose
   movable flag is set. At level L of 1 or more, row {m, g} is read when a need
   (g, x) of level L exists with x other than m, middle m's movable flag is
   set, and the row has not been read before in this take.
2. In the cycle a row arrives, each movable route in it (slot bit set in the
   row, used, not changed) raises the need (its egress tag, m) at level L + 1,
   unless that need was raised before.
3. In the same cycle each movable route is tested against the hints of its own
   egress on the other middles. If any passes, the chain is found with L + 1
   moves at the lowest such slot of the row, and the reads in flight are
   dropped. When level 3 ends without a find, the take is BLOCKED.
4. The chain is rebuilt backward, one level a step. For a need (g, x), the
   rows {x, g'} toward the egress devices g' that have a need at the level
   below on a middle other than x are read in increasing g'. The first that holds a movable route on x with egress g gives
   the chain slot, the lowest such t. The parent middle is the lowest middle
   other than x with a need for g' at the level below.
5. The free slot for the last route of the chain is searched as in section
   3.2, over the hinted middles other than the route's own. If the hints prove
   stale, the expansion goes on at the level where it stopped, and the row that
   gave the find is read again.

A level issues its first row two cycles after it begins, because the rows that
its needs may use and the first row to read are registered, and then one row a
cycle. It ends in the cycle after its last arrival. The tags are kept in flops
so that steps 2 and 3 cover all 64 slots of a row in one cycle, and the route
table is read only for the routes of the chain. The only reservation is made at
the leaf, so nothing has to be undone. A take gives up once its cycle number
passes 124 less the moves still to be made (L + 1 during the expansion, k
afterwards), and it is then reported BLOCKED and changes nothing. The last
write of a take is therefore at most in cycle 125.

Each mirror row is read at most once per take in the expansion, so a chain is
found when the rows of its levels, plus about 20 cycles of rebuild, leaf and
commit, fit in the budget. This covers the 16-candidate and 160-candidate cases
of the design review and the chains that are the only ones in a small
occupancy. In a large occupancy with many egress devices at each level the
budget can run out before a chain of three or four moves is reached, and the
take is then BLOCKED although a chain exists.

A replace never needs a move, because the slot it releases counts as free for
its own add.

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
report FIFO has room for one report, so no search sees two versions of a row. A
bit that would be cleared is kept when (m, t) is used toward e or changed, and
one REFUSED report is written if any bit was kept. The hint of the row is then
set to (written row AND NOT used AND NOT changed) != 0. A read-back reads the
row between requests into a holding register. It waits behind a mirror write
that waits for report room, so that it sees that write.


4 Page swap
===========

4.1 Swap conditions
-------------------

A marker event is sampled in the link domain and carried into the core, and
from then on the engine starts no new request. In cycle 1 of the core period
that reads output slot 0 of the next output frame (the read-ahead of slot 0),
the swap happens when all of the following hold:

a. a marker event is pending
b. no take is in progress and the engine's write queue is empty
c. the shadow page was written since the last swap
d. every bank group used by the new active page has been on for at least 2,112
   link cycles

Then the reader and the engine change page together, and the first output frame
after the marker goes out on the new page. If (a) holds and (c) does not, the
marker is consumed with no swap. If (b) or (d) fails, the swap is tried at the
next read-ahead of slot 0. No decision is made during the hold frames and the
copy-forward.

4.2 Take blackout
-----------------

The engine starts no take while the core period in progress is for output slot
60, 61, 62 or 63. Four slots are 149.7 core cycles, more than the 128 cycles of
the longest take, so (b) always holds at the read-ahead of slot 0. The blackout
is dropped when no slot tick has come for 63 core cycles, so a stopped link
does not hold the engine in the blackout. An add waits at the head of the queue until its
source group has been on for 2,112 link cycles, so (d) always holds as well.
The swap therefore never slips a frame in normal operation, and the two checks
remain as guards.

4.3 Hold frames and copy-forward
--------------------------------

In output frame f after the swap, a slot whose new active entry has hold count
j > f is read from the old page, which still holds its previous route. After as
many frames as the largest hold count of the new page, the shadow page is made
equal to the active page with every hold count 0. The copy-forward takes 256
entries a map at 12 entries a slot, so 22 slots or about a third of a frame.
It works in groups of three reads and three writes, and each group reads from
the first entry not yet written, so a group that a cut period leaves
unfinished is done again in full.
Then every ``changed`` mark is cleared, the hints are refreshed (section 3.2)
and the engine resumes.

4.4 Throughput
--------------

The engine stops from the marker to the end of the copy-forward, which is at
most one frame before the swap, four hold frames and a third of a frame for the
copy-forward, so under six frames (125 us) of each video field of 16.68 ms.
Thirty-two takes of 128 cycles need 4,096 core cycles (36 us), and the wait for
a bank group adds 2,112 link cycles (21.5 us) for each group switched on. A
full queue is therefore placed well within one field.


5 Clocks and crossings
======================

The clocks are given in the following table.

================  =========  =================================  ===============================================================
Clock             Source     Registers                          Structure
================  =========  =================================  ===============================================================
``core_clk``      north pad  engine, memories, reader, writer,  one tree, clock gates next to their registers
                             registers, BIST
``link_in_clk``   west pad   receive strip (west), transmit     one tree with two balanced branches
                             strip (east), frame timer
``link_out_clk``  east pad   none                               forwarded from the link tree behind its test clock mux, through
                                                                a pad of the data's type
``spi_sclk``      north pad  SPI shift and command logic        small tree near the SPI pads
``scan_clk``      south pad  all, in test mode                  one test clock mux at each functional clock root
================  =========  =================================  ===============================================================

The three functional clocks are asynchronous. Every crossing uses a wrapped
two-flop synchronizer for a flag, or data held stable until a synchronized flag
says that it is valid. Each is bounded by a maximum delay of the shorter period
that ignores clock latency, with its hold check removed. There are no clock
groups. The crossings are listed in the following table.

====  ==========  ================================  ================================================================
From  To          Signals                           Scheme
====  ==========  ================================  ================================================================
link  core        slot tick                         toggle through a synchronizer
link  core        slot index, parity, first-frame   held, qualified by the slot tick
                  flag, the 16 input words
link  core        marker event                      toggle through a synchronizer
link  core        group ready (4)                   levels through synchronizers
core  link        group on (4), staged valid (16),  levels through synchronizers
                  BIST hold
core  link        staging toggle                    toggle through a synchronizer
core  link        the 16 staging words              held, qualified by the staging toggle
SPI   core        register request                  toggle through a synchronizer, with write flag, address and data
                                                    held
core  SPI         acknowledge                       toggle through a synchronizer, with answered and read data held
core  SPI         core ready                        level through a synchronizer
link  SPI         link ready                        level through a synchronizer
SPI   core, link  core reset, link reset            into each domain's reset synchronizer
pin   link        ``rst_n`` for the marker, count,  a reset synchronizer of their own
                  tick and word flops
====  ==========  ================================  ================================================================


6 Resets and clearing
=====================

``rst_n`` resets the core and link domains through their own reset
synchronizers and the SPI domain directly. ``spi_sclk`` runs only during a
transaction, so a synchronizer on it would release during the first command and
lose its first bits. The SPI registers are therefore reset by ``rst_n`` alone,
which is released while ``spi_cs_n`` is high, and the command state is cleared
while ``spi_cs_n`` is high. The core and link reset bits of RESET_CONTROL live
in the SPI domain, so that they survive the resets they make. Each is ANDed
with ``rst_n`` before its domain's synchronizer. The marker flops of
``frame_timer`` are reset by ``rst_n`` alone, through a synchronizer of their
own, and a link reset only masks marker edges, so that a link reset makes no
false marker event in the core. The same reset clears the frame counts, the
slot tick registers and the received words. A link reset clears only the lock
and the loads, so the counts stand still, no slot tick is made, and no word
that the core may be capturing changes. In test mode the synchronizers are bypassed.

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

In shift mode 16 chains of equal length run from ``link_in_data[i]`` to
``link_out_data[i]``. The flow replaces every flop by its scan twin after the
floorplan, and stitches the chains after global placement, with the flops
sorted by clock root and then in 60 um bands from south to north. A lockup
latch sits at each change of clock root, and no chain ends on the first stage
of a synchronizer. The output pads take the chain ends while ``test_mode`` and
``scan_en`` are both 1, and every clock gate is enabled by ``scan_en``. The
check ``check-scan-flush`` shifts a pattern through all 16 chains of the
stitched netlist.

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
only for output links that carry a route in the active page, and a ``link_tx``
is clocked only while its output link carries a route or sends a hold frame.
These conditions are kept as one flag per output link and per group for each
page. An engine write into the shadow page sets them, and the copy-forward and
the clearing sweep recompute them exactly, so a link or group may stay on until
the copy-forward after a release but is never off while it is needed. In idle
no macro is enabled outside BIST.

The power targets are checked with three testbench workloads, full load (16
links, 1,024 routes, a salvo in progress), quarter load (4 input links, 256
routes) and idle (links clocked, no routes). Idle standard-cell power must be
at most 15% of the full-load figure, and quarter-load core power with the
macros at most 40% of the full-load figure. The project's checks
``check-gating-share``, ``check-idle-srams`` and ``check-power-ratios`` hold
the design to these targets.


9 Floorplan
===========

9.1 Die and core size
---------------------

A side of the pad ring holds 22 pads of 80 um between two corner cells of 180
um. The kit places the 70 um bond pads outside the pad cells and needs 70 um
for the seal ring, so each side of the die holds 2 x (70 + 70 + 180) um of
ring, 1,760 um of pads and at least 1 um of I/O filler beside every pad. That
is 2,423 um, rounded up to 2,430 um so that pads and fillers stay on whole
microns. From the die edge inward, each side holds the seal ring, the bond
pads, the pad cells and a 40 um gap, 360 um in all, which leaves a core of
1,710 um square.

The core must also hold the cells at a starting utilization of 53%, counted as
the cell area after scan insertion plus the macro area, over the core area less
the 300 x 300 um keep-out. The macro areas are given in the following table.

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
insertion, or the first estimate of 32,000 cells at an average of 23 um2 (a
scan flop is 63.5 um2). The first synthesis at the smallest accepted queue
depth, 16, gave about 50,300 logic cells, and that is the corrected planned
size. Its cause is the design review's second round: the 4-bit egress tag of
each of the 1,024 slots, held in flops so that a whole row is tested in one
cycle, and the repack frontier that reads it. Nothing was padded or cut to
meet the first estimate. The floorplan computes both die sizes from the synthesized netlist,
with every flop counted as its scan twin, and takes the larger, rounded up to
10 um. A netlist larger than planned therefore grows the die and the core
together, with 360 um of ring on each side. The README gives the size as built.

9.2 Placement
-------------

The macros and strips are placed along the data flow, as given in the following
table.

========================  ===============================================================
Object                    Place
========================  ===============================================================
process monitor keep-out  southwest corner of the core, 300 x 300 um, rows cut back, a
                          hard placement blockage and obstructions on Metal1 to Metal5
sample banks 0 to 3       a column 100 um in from the west edge, bank j at the height of
                          map j
``link_rx`` strip         between the west edge and the banks
connection maps 0 to 3    a column 100 um in from the east edge
``link_tx`` strip         between the maps and the east edge
bank and map pairs        pairs (0, 1) and (2, 3) face their pin edges across 70 um
                          channels, the lower pair 40 um above the keep-out, the upper
                          pair 40 um below the mirror
occupancy mirror          flush with the north edge, centered, pins facing south to the
                          engine
route tables              flush with the south edge from 40 um east of the keep-out, pins
                          facing north, 70 um apart
engine, queue, reports    center, just south of the mirror
SPI and registers         north, near the SPI pads
========================  ===============================================================

The banks are told from the route tables by tracing forward from the link input
pads, so bank b is the macro that links 4b to 4b + 3 reach. The pads are placed
by side as the requirements ask. Input links are on the west, output links on
the east, clocks, SPI, marker and reset on the north, and test pins on the
south. Each side holds one to two core VDD and VSS pads, five of each in all,
and the reserved pads sit next to the keep-out. The order of the pads is given
in the Kerrville-XPT Integration Notes, section 4.

9.3 Power grid and routing
--------------------------

The core grid is made of the layers in the following table.

====================  ==========  =======  ============  =========================================================
Layer                 Direction   Width    Pitch         Use
====================  ==========  =======  ============  =========================================================
Metal1                horizontal  0.44 um  cell rows     rails along the standard cell rows
Metal5                horizontal  2 um     20 um         straps over every macro, joined to its Metal4 supply pins
TopMetal1             vertical    6 um     60 um         stripes, joined to the rails and to the macro straps
TopMetal2             horizontal  20 um    60 um         stripes, power only
TopMetal1, TopMetal2  ring        15 um    5 um spacing  core ring 1 um from the core, joined to every core supply pad
====================  ==========  =======  ============  =========================================================

The pitch is that of each net, so a VDD and a VSS stripe of 6 um in each
60 um leave about 80% of TopMetal1 for signal tracks; that grid kept the
global route's overflow near zero in the crowded center. The two ring sides
on TopMetal2 are 15 um wide and run the whole side, so they are kept 5 um
apart, the kit's recommended space beside a line over 5 um wide over a run
over 50 um. The pad cells and the bond pads join their own metals, so the
grid puts no via inside them. Signals route
on Metal1 to Metal5 and on TopMetal1, and clocks on Metal2 to Metal5. The GDS
gets the kit's seal ring and fill.


10 Budgets
==========

10.1 Port budgets
-----------------

The port budgets of the Kerrville-XPT Interface Specification, section 1.3,
lead to the design choices in the following table. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps.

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
                                                                  ns for the whole core clock tree. The controller takes its clock
                                                                  from the same board distribution, so the budget counts from the
                                                                  mean arrival, and the ``irq`` flop drives the pad with no logic
                                                                  between.
scan                           10 ns in and out against           40 ns period, ample. Lockup latches separate the clock domains
                               ``scan_clk``                       on a chain.
=============================  =================================  ================================================================

10.2 Clocks
-----------

Insertion delay is at most 3.5 ns and skew within 0.7 ns for every clock.
Registers on port paths lie within 0.3 ns of the mean arrival for the link
clock and within 0.5 ns for the core clock. The link tree is balanced for this
reason, and its hold at the pads is fixed with delay cells as above. Gates near
a clock root lengthen the insertion delay, so only the test clock mux sits at
the root and every clock gate sits beside its registers. The check
``check-clock-tree`` measures insertion and skew of every clock at the register
and macro clock pins, at both corners in ``func`` and ``shift``.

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


11 Production test
==================

11.1 Fault model
----------------

Production test applies stuck-at patterns through the 16 scan chains, with the
protocol of the Kerrville-XPT Interface Specification, section 8. The fault
model is a single stuck-at 0 or 1 on every pin of every standard-cell instance
of the final netlist, tie cells included. Fill, tap, decap and antenna cells
carry no faults. Pads and SRAM macros are black boxes with no faults of their
own. An SRAM's outputs are unknown in the capture cycle and its inputs are not
observed. Faults are counted uncollapsed and collapsed. A collapsed class
joins the faults that no test can tell apart: the driver's and the single
load's fault on a net with one load, the input and output faults of a buffer or
inverter, and the controlling-value input faults of an AND, NAND, OR or NOR
cell with the matching output fault.

The test model has one capture cycle. The loaded flops and the capture inputs
are its inputs, and the captured flops and the strobed outputs are the points
where a fault is observed. The reset pattern has no capture cycle. It pulses
``rst_n`` low while ``scan_clk`` is held low, and every flop then takes the
value of its asserted clear or preset, or keeps its loaded value. The
hazards of the design are handled as given in the following table.

=================================  =====================================================================
Element                            Model
=================================  =====================================================================
clock gate (``sg13g2_slgcp_1``)    The latch is transparent while ``scan_clk`` is low before the pulse,
                                   so a flop behind it captures only if GATE or SCE is 1 in that
                                   cycle and otherwise holds its loaded value.
test clock mux                     Passes ``scan_clk`` while its select is 1. A flop whose clock path
                                   the select would close holds its value. The functional clock input
                                   is held low and is not tested.
asynchronous clear and preset      Evaluated as logic in the capture cycle. The holds keep every one
                                   inactive, through the reset synchronizers' bypass muxes. In the
                                   reset pattern they are evaluated with ``rst_n`` at 0 until no flop
                                   changes, because a cleared flop could feed another clear.
lockup latch                       Transparent while ``scan_clk`` is low, so it only passes its
                                   chain's data and is tested by the chain test.
tie cell                           A constant, with faults on its output pin.
SRAM wrapper and BIST collar       The macro is a black box. The wrapper's ties, the collar's flops and
                                   the logic around them are modelled as any other cells.
pad                                Passes the pin value by its function. The ``spi_io`` pads' enable is
                                   0 in test mode, so the tester drives these pins.
=================================  =====================================================================

11.2 Fault classes and coverage
-------------------------------

Every fault ends in one of the classes of the following table.

=====  ==================================  ==================================================================
Class  Name                                Meaning
=====  ==================================  ==================================================================
DS     detected by simulation              A capture pattern or the reset pattern sets a known good value and
                                           the opposite known faulty value at a strobed output or a flop.
DI     detected by implication             On a scan path, found by simulating the two chain tests in the
                                           shift cycle, or on the active ``scan_clk`` path, where a stuck pin
                                           stops every flop behind it, so the chain test shifts a constant.
UU     unused                              No path from the fault site to any observed or stored point.
UT     tied                                The site is held by tie cells at the stuck value.
UB     blocked                             Every path from the site is closed by tie-cell constants.
UR     redundant                           A solver proves that no test exists with every pin and flop free.
AU     ATPG-untestable                     A solver proves that no test exists under the test holds, for
                                           example behind the SRAMs, but it is not redundant.
AB     aborted                             The proof ended at its conflict or time limit.
=====  ==================================  ==================================================================

Fault coverage is the detected faults (DS and DI) over all faults. Test
coverage is the detected faults over all faults less the UU, UT, UB and UR
faults, so AU and AB faults count against it. The target is a stuck-at test
coverage of at least 95% on the final netlist. The pattern count and the test
time at 25 MHz are given with the coverage in the Kerrville-XPT Integration
Notes.

11.3 Pattern generation and checks
----------------------------------

Random patterns come first. Each fault that they leave is handed to a SAT
solver on its cone, in the same three-valued logic as the fault simulator, and
the test cubes are merged into patterns and compacted. A proof is given up at
1,000 conflicts at first. The faults given up on are simulated again on every
pattern made after them, and those still open get a second proof with a limit
of 20,000 conflicts. A fixed seed and thread count give the same patterns on
every run.

The chain test is applied twice with no capture cycle between. The first
pass starts from an unknown state, and the second finds every flop in a known
state, so a flop that takes its functional input in place of the scan data
while it shifts (a scan enable pin stuck at 0, for example) changes the
unloaded sequence. The simulation of both passes and of the unload that
follows them, with the faults present, gives the DI faults of the scan path.

The reset pattern comes last. Every flop that the pulse clears is loaded with
1 and every one that it presets with 0, so a clear or preset pin stuck at its
inactive value, or a stuck net of the reset distribution, leaves a flop at its
loaded value. The check ``check-patterns`` runs
the patterns serially in the simulator on the final netlist with the kit's cell
models, and ``check-planted-faults`` plants 20 detected faults and two
redundant ones there and holds the failures to those that the fault simulator
predicts.

..
   -----------------------------------------------------------------------------
   interface.rst    Ports, frames, SPI registers and request outcomes
   -----------------------------------------------------------------------------

#####################################
Kerrville-XPT Interface Specification
#####################################

Kerrville-XPT is the ingress stage of a time-space-time audio router. It
receives 16 input links of 64 channels, holds every channel for one frame and
sends it on one of 16 output links, one for each middle device, in the output
slot that its path setup engine chose. A host places and removes routes, and
keeps the chip's copy of the slot grants, over a quad SPI port. This document
gives what is seen at the pins and registers.


1 Pins
======

1.1 Signal pins
---------------

The signal pins are listed in the following table. Inputs are driven with a
transition of at most 1 ns.

=======================  =====  =====================  =====  ===============================================
Pin                      Dir    Pad cell               Side   Function
=======================  =====  =====================  =====  ===============================================
``link_in_data[15:0]``   in     sg13g2_IOPadIn         west   input links, scan in of chain i in shift
``link_in_fs``           in     sg13g2_IOPadIn         west   input frame sync
``link_in_clk``          in     sg13g2_IOPadIn         west   link clock
``field_marker``         in     sg13g2_IOPadIn         north  vertical-interval marker
``link_out_data[15:0]``  out    sg13g2_IOPadOut16mA    east   output links, scan out of chain i in shift
``link_out_fs``          out    sg13g2_IOPadOut16mA    east   output frame sync
``link_out_clk``         out    sg13g2_IOPadOut16mA    east   forwarded link clock, ``scan_clk`` in test mode
``spi_sclk``             in     sg13g2_IOPadIn         north  SPI clock
``spi_cs_n``             in     sg13g2_IOPadIn         north  SPI select, active low
``spi_io[3:0]``          inout  sg13g2_IOPadInOut16mA  north  SPI data
``irq``                  out    sg13g2_IOPadOut16mA    north  interrupt, active high, level
``core_clk``             in     sg13g2_IOPadIn         north  core clock
``rst_n``                in     sg13g2_IOPadIn         north  chip reset, active low
``test_mode``            in     sg13g2_IOPadIn         south  1 selects test clocking
``scan_en``              in     sg13g2_IOPadIn         south  scan shift enable
``scan_clk``             in     sg13g2_IOPadIn         south  scan clock
=======================  =====  =====================  =====  ===============================================

The supply and reserved pads are listed in the Kerrville-XPT Integration Notes,
sections 2 and 4.

1.2 Clocks
----------

The three functional clocks are asynchronous to each other. Their frequencies
are given in the following table.

================  ============  =========  ===========================================
Clock             Frequency     Period     Source
================  ============  =========  ===========================================
``core_clk``      115 MHz       8.695 ns   pin
``link_in_clk``   98.304 MHz    10.172 ns  pin
``link_out_clk``  98.304 MHz    10.172 ns  ``link_in_clk``, forwarded through the chip
``spi_sclk``      up to 25 MHz  40 ns      pin, runs only while ``spi_cs_n`` is low
``scan_clk``      25 MHz        40 ns      pin, used only while ``test_mode`` is 1
================  ============  =========  ===========================================

1.3 Port timing
---------------

Port timing holds at the slow corner (1.08 V, 125 C) and at the fast corner.
The budgets in the following table are external delays. An input delay is the
time from the reference edge to the change of data at the pin. An output delay
is the setup time that the receiver needs before the reference edge.

==================================  ==================================  =============  ============  =====
Ports                               Reference edge                      Input delay    Output delay  Load
==================================  ==================================  =============  ============  =====
``link_in_data``, ``link_in_fs``    ``link_in_clk`` rising, at the pin  1.0 to 4.6 ns
``field_marker``                    ``link_in_clk`` rising, at the pin  1.0 to 4.6 ns
``link_out_data``, ``link_out_fs``  ``link_out_clk`` rising, at the                    0 to 4.1 ns   10 pF
                                    pin
``link_out_clk``                                                                                     10 pF
``spi_io``, ``spi_cs_n``            ``spi_sclk`` rising, at the pin     0 to 20 ns     0 to 20 ns    5 pF 
``irq``                             ``core_clk`` rising, mean arrival                  0 to 4.0 ns   5 pF
                                    at the registers
every data pin, shift mode          ``scan_clk`` rising, at the pin     1.0 to 10 ns   0 to 10 ns    above
==================================  ==================================  =============  ============  =====

The ``irq`` budget counts from the arrival of ``core_clk`` at the chip's
registers, because the controller takes its clock from the same board
distribution. Timed from the pin, the output pad alone would use nearly all of
it. ``rst_n``, ``test_mode`` and ``scan_en`` outside shift mode are
asynchronous or static.


2 Links and frames
==================

2.1 Word and frame format
-------------------------

Every link carries one bit on each rising edge of the link clock. A frame is
2,048 link cycles and holds 64 slots of one 32-bit word each (a 24-bit sample
and its status bits, carried unchanged). Bit 31 of a word is sent first. All 16
input links are slot aligned to ``link_in_fs``, which is high for the one link
cycle of bit 31 of slot 0.

Inputs are sampled on the rising edge of ``link_in_clk``. Outputs change just
after a rising edge of the link clock, and the receiver samples them on the
next rising edge of ``link_out_clk``, which has the phase of the link clock.

2.2 Output frame and latency
----------------------------

Let edge n be the rising edge of ``link_in_clk`` at which ``link_in_fs`` is
sampled high. Bit 31 of input slot s is then sampled at edge n + 32s, and
``link_out_fs`` and bit 31 of output slot t are launched at edge n + 64 + 32t.
The output frame therefore starts exactly 64 link cycles after the input frame.
Input frame k is the frame that starts with the k-th sampled ``link_in_fs``,
and output frame k carries the samples of input frame k - 1, so every routed
channel leaves exactly one frame after it arrives. An output slot that carries
no route sends the word 0.

2.3 Frame lock
--------------

The first ``link_in_fs`` sampled after the link reset ends starts input frame
0, also when it is sampled at the first rising edge after the reset ends. The
frame count then runs on its own. A later ``link_in_fs`` at a position other
than bit 31 of slot 0 restarts the count at that position, and the words of the
broken frame are not specified. ``link_out_fs`` and ``link_out_data`` are 0
until output frame 0 starts, and output frame 0 carries 0 in every slot.

2.4 Field marker
----------------

A marker event is a rising edge of ``field_marker`` as sampled on
``link_in_clk``, that is, a 0 in one sample and a 1 in the next. After
``rst_n`` the first sample counts as following a 0. The pin must stay high,
and low, for at least 4 link cycles. A marker event causes the next
page swap (section 3.5). A second marker event before the first has been
consumed is merged with it.


3 Routes
========

3.1 Encodings
-------------

A route connects one input channel (its source) to one channel of one egress
device (its destination). Its placement is the output slot that carries it,
slot t of output link m, which leads to middle device m. The fields are encoded
as in the following table.

===========  ====  ===========================================
Item         Bits  Encoding
===========  ====  ===========================================
source       10    {input link [3:0], input slot [5:0]}
destination  14    {egress device [3:0], egress channel [9:0]}
placement    10    {output link m [3:0], output slot t [5:0]}
mirror row   8     {middle m [3:0], egress device e [3:0]}
===========  ====  ===========================================

3.2 Slot grants and the occupancy mirror
----------------------------------------

The router controller grants slots of each middle-to-egress link to this chip.
The chip holds the grants in the occupancy mirror of 256 rows of 64 bits, and
bit t of row {m, e} is 1 when slot t of the link from middle m to egress e is
granted. The host writes the mirror. The chip never sets a bit itself, and
clears bits only in its clearing sweep.

A slot (m, t) is free toward egress e when bit t of row {m, e} is 1, no route
of this chip uses the slot, and the slot has not been written since the last
copy-forward (section 3.5). A slot given up by a release is therefore free for
a new add only after the next page swap and its hold frames. The one exception
is the add of the same replace request.

A mirror write sets a whole row from MIRROR_ROW, MIRROR_DATA_HI and
MIRROR_DATA_LO, and is queued by the write of MIRROR_DATA_LO. It is applied
between takes, before the next take starts, when the report FIFO has room for
one report and the engine is stopped neither for a page swap nor by the take
blackout (section 3.5). CORE_STATUS[19] is 1 until then. A bit that the write
would clear is kept at 1 when a route of this chip toward e uses the slot, or
when the slot has been written since the last copy-forward, because a copy sent
from it may still be on air. If any bit was kept, the chip writes one REFUSED
report with the row and the lowest kept slot. The other bits are written as
given.

A write of MIRROR_ROW starts a read-back of that row. CORE_STATUS[20] is set
when the row is in the read-back register, and MIRROR_DATA_HI and
MIRROR_DATA_LO then read it.

3.3 Take requests
-----------------

The host requests routes by writing takes into the take queue, which holds
``QUEUE_DEPTH`` entries. The chip is built with ``QUEUE_DEPTH`` = 16, and the
design accepts 16 to 64. A write of TAKE pushes one take. The placement of a
release or replace is the value of TAKE_PLACEMENT at that write. The kinds of
take are listed in the following table.

====  ========  ==============================  =============================================================
Kind  Name      Fields used                     Action
====  ========  ==============================  =============================================================
0     add       source, destination             place a new route, moving others if needed
1     release   placement, destination          remove the route at the placement
2     replace   placement, source, destination  remove the route at the placement and place the source to the
                                                same destination
3     reserved  placement, destination          no action, reported as STALE
====  ========  ==============================  =============================================================

Takes are served one at a time in the order they were accepted. A release or
replace acts only if the route at the placement is valid and has the given
destination. Otherwise it changes nothing and is reported as STALE, which keeps
a placement that an earlier move has changed from removing the wrong route. A
replace whose release acts is always placed, because the slot just given up
counts as free for its own add.

An add goes to the first free slot in the engine's search order (Kerrville-XPT
Specification, section 3) and the take ends within 24 core cycles of leaving
the queue. If no slot toward its egress device is free, the engine moves up to
four routes of this chip to other middle devices, make before break, and the
take ends within 128 core cycles. An add for which no plan is found in that
time is reported as BLOCKED and changes nothing. Input links 4g to 4g + 3 form
group g. An add or replace whose source is in a group that was off waits at the
head of the queue until the group has been on for 2,112 link cycles (about 21.5
us). The wait counts link cycles, so it does not end while the link clock is
stopped, and the takes behind it wait. The chip does not check that a destination is used only once.

3.4 Reports
-----------

Every take, and every refused mirror write, writes reports into the report
FIFO, which holds ``QUEUE_DEPTH`` reports of 64 bits. The fields are given in
the following table. A field that is not listed for a kind is 0.

=======  =============  ==============================================================
Bits     Field          Kinds and content
=======  =============  ==============================================================
[63:61]  kind           0 PLACED, 1 MOVED, 2 RELEASED, 3 STALE, 4 BLOCKED, 5 REFUSED
[60:58]  switch frame   PLACED, MOVED: first output frame after the swap, counted from
                        0, in which the new placement carries the route
[57:48]  source         PLACED, MOVED, RELEASED, BLOCKED
[47:34]  destination    PLACED, MOVED, RELEASED, STALE, BLOCKED
[47:40]  mirror row     REFUSED
[39:34]  slot           REFUSED: lowest slot kept at 1
[33:24]  old placement  MOVED, RELEASED, STALE (the take's placement)
[23:14]  new placement  PLACED, MOVED
[13:8]                  0
[7:0]    sequence       number of the take that wrote the report, 0 for REFUSED
=======  =============  ==============================================================

The sequence number counts the takes accepted into the queue since the core
left reset, modulo 256, and the first take accepted has number 0. A dropped
TAKE write gets no number. The sweep after BIST deletes the queued takes but
keeps the count, so a number is not reused until it wraps.

The reports of one take are written in the order given in the following table,
and the reports of different takes in take order. A REFUSED report stands
between the reports of two takes.

========  ===============================================================
Take      Reports in order
========  ===============================================================
add       MOVED for each move in switching order, then PLACED, or BLOCKED
          alone
release   RELEASED or STALE
replace   RELEASED then PLACED, or STALE alone
reserved  STALE
========  ===============================================================

The host reads REPORT_HI and then REPORT_LO, and the read of REPORT_LO removes
the report. An empty FIFO reads as 0 in both registers, which is also a valid
PLACED report, so the host checks the report level (CORE_STATUS[15:8]) or
``irq`` first.

3.5 Page swap and switching
---------------------------

Takes and moves are written into the shadow page of the connection map, while
the output links are read from the active page. At a page swap the two pages
change roles at the start of an output frame, so that every take and move
written before it goes on air in a known frame. Output frame 0 after the swap
is the first output frame sent from the new active page.

After a marker event the engine finishes the take in progress and starts no new
one. The swap is made at the start of the first output frame that begins after
the marker event has reached the core, if the shadow page was written since the
last swap. A marker event sampled during output slot 62 or 63 may take effect
at that frame start or at the next one. A marker event with no write since the
last swap is consumed without a swap. A marker event that comes during the hold
frames or the copy-forward waits until the first frame start after the
copy-forward, and the engine stays stopped until then. CORE_STATUS[17] is 1
while a marker event waits, and CORE_STATUS[22] gives the active page.

The engine starts no take or mirror access while the core reads the words for
output slots 60 to 63, in the slot and a half before each is sent (the take
blackout), so that no take is in progress at a frame start. A take that must be
on the new page at a frame start therefore leaves the queue before that time.

A route is moved make before break. Each moved route is sent from both its old
and its new placement in exactly one output frame. The frames follow from the
switch frame j of each report, as given in the following table.

========  ===============================  ====================================
Report    New placement carries the route  Old placement carries the route
========  ===============================  ====================================
PLACED    from frame j on
MOVED     from frame j on                  up to and including frame j
RELEASED                                   up to the last frame before the swap
========  ===============================  ====================================

In a chain of k moves, numbered i = 1 to k from the move into the free slot,
move i has switch frame i - 1 and the new route is PLACED with switch frame k.
The new route is therefore first sent in output frame k, the (k + 1)-th frame
after the swap. A route placed without moves has switch frame 0.

A replace reports PLACED with switch frame 0. Its new route may be placed into
the slot just released, which keeps its hold count. If a move left that slot in
the same field with hold count h, the slot still sends the moved route's old
copy in frames 0 to h - 1, and the new route is first sent in frame h although
the report says 0. A slot that a move left in the same field sends the moved
route's old copy in its hold frames even if the route that took the slot over
is released.

The engine starts again when the hold frames of the swap have ended and the
shadow page has been refreshed from the active page (the copy-forward).
CORE_STATUS[21] is 1 in that time, which ends at most about five frames after
the swap. The hold frames count output frames, so they do not end while the
link clock is stopped.

3.6 Flow control
----------------

A TAKE write when the queue is full is dropped and sets CORE_STATUS[18]. The
engine takes the next entry only when the report FIFO has room for five
reports, and applies a mirror write only when it has room for one. A host that
stops reading reports therefore stops the engine, but no take is cut short and
no report is lost.


4 SPI port
==========

4.1 Transactions
----------------

The port is a quad SPI slave in mode 0, with ``spi_sclk`` low when idle. The
chip samples ``spi_io`` on the rising edge of ``spi_sclk`` and changes what it
drives just after a rising edge, so that the host samples it on the next rising
edge. Four bits move on each edge, and ``spi_io[3]`` carries the most
significant bit of each nibble. A transaction starts when ``spi_cs_n`` falls
and ends when it rises, and all command state is cleared while ``spi_cs_n`` is
high. The rising edges of a transaction carry what the following table gives.

============  ======  ===========================================================
Rising edges  Driver  Content
============  ======  ===========================================================
1 to 2        host    command byte {read 1 or write 0, address[6:0]}, high nibble
                      first
3 to 10       host    write: data D[31:0], D[31:28] first
3 to 10       none    read: turnaround, the host stops driving
11            chip    read: status nibble {0, 0, core ready, answered}
12 to 19      chip    read: data D[31:0], D[31:28] first
============  ======  ===========================================================

A write takes effect after edge 10, and further edges are ignored. A write that
ends before edge 10 has no effect. A read reaches the core at edge 3, so a read
of REPORT_LO that ends after edge 3 removes the report even if the host has not
received it. The host must not cut such a read short. In a read, the chip
drives ``spi_io`` from just after edge 10 until ``spi_cs_n`` rises. A read with
answered = 0 returns data 0 and had no side effect. SPI registers always
answer, and a core register answers while the core is ready (section 6).
``spi_cs_n`` stays high for at least one ``spi_sclk`` period between
transactions. Transactions then take effect in the order they are sent, so a
read sees every earlier write.

4.2 Register map
----------------

The registers are listed in the following table. Addresses not listed read as 0
and ignore writes, and write-only registers read as 0. Bits outside the listed
fields read as 0, and writes to read-only registers are ignored. The core registers
return to their reset values at ``rst_n`` and at a core reset.

=======  ================  ======  ======  ==========  ================================================================
Address  Name              Domain  Access  Reset       Content
=======  ================  ======  ======  ==========  ================================================================
0x00     ID                SPI     R       0x4B585054  chip identifier
0x01     RESET_CONTROL     SPI     RW      0           [0] core reset, [1] link reset
0x02     SPI_STATUS        SPI     R       0           [0] core ready, [1] link ready (link domain out of reset),
                                                       [2] write dropped (sticky)
0x03     SPI_STATUS_CLEAR  SPI     W                   writing [2] = 1 clears write dropped
0x10     CORE_STATUS       core    R       0           status, see below
0x11     CORE_CONTROL      core    RW      0           [0] irq enable, writing [18] = 1 clears take overflow
0x12     TAKE              core    W                   [25:24] kind, [23:14] source, [13:0] destination, pushes one
                                                       take
0x13     TAKE_PLACEMENT    core    RW      0           [9:0] placement for the next TAKE write
0x14     REPORT_HI         core    R       0           bits [63:32] of the head report
0x15     REPORT_LO         core    R       0           bits [31:0] of the head report, the read removes it
0x16     TAKE_CYCLES       core    R       0           [7:0] core cycles of the last take, 0 after a clearing sweep,
                                                       [15:8] largest since ``rst_n`` or a core reset
0x18     MIRROR_ROW        core    RW      0           [7:0] row for the next mirror write or read-back, a write starts
                                                       a read-back
0x19     MIRROR_DATA_HI    core    RW      0           write: bits [63:32] of the next mirror write, read: read-back
                                                       [63:32]
0x1A     MIRROR_DATA_LO    core    RW      0           write: bits [31:0], queues the mirror write, read: read-back
                                                       [31:0]
0x1C     BIST_CONTROL      core    W                   [0] = 1 starts memory BIST
0x1D     BIST_STATUS       core    R       0           [0] running, [1] done, [12:2] pass bit per macro
=======  ================  ======  ======  ==========  ================================================================

TAKE_CYCLES counts from the cycle in which a take leaves the queue to its last
write to the map, the route table or the report FIFO. The fields of CORE_STATUS
are given in the following table.

======  ================================================================
Bits    Field
======  ================================================================
[7:0]   take queue level
[15:8]  report FIFO level
[16]    engine busy, a take, a mirror access or the hint refresh after a
        copy-forward in progress
[17]    swap pending, a marker event waits
[18]    take overflow, sticky, set by a dropped TAKE write
[19]    mirror write pending
[20]    mirror read-back ready
[21]    hold frames or copy-forward in progress
[22]    active page
======  ================================================================

The pass bits of BIST_STATUS are ordered as in the following table. They are
valid while the done bit is 1.

=======  ======================
Bits     Macro
=======  ======================
[5:2]    sample banks 0 to 3
[9:6]    connection maps 0 to 3
[11:10]  route tables 0 and 1
[12]     occupancy mirror
=======  ======================


5 Interrupt
===========

``irq`` is a level, registered on ``core_clk``. It is 1 while CORE_CONTROL[0]
is 1 and the report FIFO holds a report, and it follows a change of either one
core cycle later. It is 0 while the core is in reset.


6 Resets
========

Each reset acts on its own domain, as given in the following table. The core is
ready when it is out of reset and its clearing sweep has ended, which
SPI_STATUS[0] shows.

=================  ===========================  ===============================================================
Reset              Domain                       Seen at the ports while and after it is asserted
=================  ===========================  ===============================================================
``rst_n`` low      SPI directly, core and link  ``link_out_data``, ``link_out_fs`` and ``irq`` are 0 and
                   through synchronizers        ``spi_io`` is not driven. ``link_out_clk`` runs. After release
                                                the core runs its clearing sweep, so every route, grant, take
                                                and report is deleted.
RESET_CONTROL[0]   core, while the bit is 1     The output slot in progress ends normally, every slot from the
                                                second one on sends 0, and ``link_out_fs`` goes on. Core
                                                registers answer not ready until the sweep after release has
                                                ended. Every route, grant, take and report is deleted.
RESET_CONTROL[1]   link, while the bit is 1     ``link_out_data`` and ``link_out_fs`` are 0, input words are
                                                dropped, and no marker event is made. Routes, takes and reports
                                                are kept. Releases are still served unless a marker event
                                                waits, and adds and replaces wait for their group (section 3.3).
                                                After release the link locks to ``link_in_fs`` again (section
                                                2.3).
``spi_cs_n`` high  SPI command state            A transaction cut short ends, and a write cut short has no
                                                effect.
=================  ===========================  ===============================================================

``rst_n`` is asserted asynchronously. Its release is synchronized into the core
and link domains, each of which leaves reset at the second rising edge of its
own clock after the release, so both clocks must run. ``rst_n`` must be
released while ``spi_cs_n`` is high. The bits of RESET_CONTROL are cleared only
by ``rst_n``, and each soft reset is released through the same synchronizer.
While the link is in reset no page swap is made, and a marker event pending in
the core waits for the link. Its swap comes at output frame 1 after the lock,
or at frame 1 or 2 if the lock comes within 64 link cycles of the end of the
link reset. The group timers restart, so every add or replace
waits until its group has been on for 2,112 link cycles after the link reset
ends.

The clearing sweep writes 0 into both pages of every map, into the route table
and into the mirror in 512 core cycles, and clears the take queue, the report
FIFO and all engine and page state. The host writes the mirror again after it.
A marker event that comes while the core is in reset or in its clearing sweep
may be lost.


7 Memory BIST
=============

A write of BIST_CONTROL[0] = 1 starts memory BIST. It stops the engine, and
``link_out_data`` sends 0 from at most 10 link cycles after edge 10 of the
write, while ``link_out_fs`` goes on. BIST begins when the core's slot period
in progress ends, up to one slot after the write, and runs March C- on all 11
macros at once at ``core_clk``, which takes about 5,200 core cycles (45 us).
BIST_STATUS[0] is 1 meanwhile. A BIST_STATUS read sent before BIST has begun
returns the earlier status (0, or the done and pass bits of the last BIST), so
a host waits 1 us after the write before it polls BIST_STATUS. At its end
BIST_STATUS[1] and the pass bits are set and the clearing sweep follows. BIST
therefore deletes every route, grant, queued take and unread report, and the
core answers not ready during the sweep. A BIST start while the core is not
ready is dropped like any core write, and one while BIST runs is ignored.


8 Test mode
===========

With ``test_mode`` = 1 every functional clock is replaced by ``scan_clk``, the
reset synchronizers are bypassed and ``link_out_clk`` carries ``scan_clk``.
With ``scan_en`` = 1 as well, the chip shifts 16 scan chains. Chain i enters at
``link_in_data[i]`` and leaves at ``link_out_data[i]``. In functional use
``test_mode`` and ``scan_en`` are held at 0 and ``scan_clk`` is held low.

8.1 Pins in test mode
---------------------

Every pin has one use for the whole stuck-at test, given in the following
table. The three functional clocks are held low, because every domain then runs
on ``scan_clk`` through its test clock mux. The ``spi_io`` drivers are off
while ``test_mode`` is 1, so the tester drives these pins. The reset pattern
of section 8.2 replaces the capture cycle by a reset procedure, in which
``scan_en`` stays 1 and ``rst_n`` is pulsed low.

=======================  ================================  ===================================
Pin                      Shift (``scan_en`` = 1)           Capture cycle (``scan_en`` = 0)
=======================  ================================  ===================================
``test_mode``            1                                 1
``rst_n``                1                                 1, pulsed to 0 in the reset procedure
``core_clk``             0                                 0
``link_in_clk``          0                                 0
``spi_sclk``             0                                 0
``scan_clk``             pulsed every cycle                one capture pulse, none in the reset
                                                           procedure
``link_in_data[i]``      scan in of chain i                input, driven by the tester
``link_in_fs``           0                                 input, driven by the tester
``field_marker``         0                                 input, driven by the tester
``spi_cs_n``             0                                 input, driven by the tester
``spi_io[3:0]``          0, driven by the tester           input, driven by the tester
``link_out_data[i]``     scan out of chain i, strobed      output, strobed
``link_out_fs``          not strobed                       output, strobed
``irq``                  not strobed                       output, strobed
``link_out_clk``         ``scan_clk``, not strobed         ``scan_clk``, not strobed
``pm_pad[1:0]``          not connected by the tester       not connected by the tester
=======================  ================================  ===================================

8.2 Scan pattern sequence
-------------------------

The chains hold 873 or 874 flops, and every load and unload takes 874 shift
cycles. A chain of 873 flops therefore takes one pad bit of 0 first, which
leaves the chain at its end. The flop nearest the scan input is position 0, so
the bit shifted in at shift cycle j (0 to 873) comes to rest at position
873 - j. The bit strobed before shift cycle j of an unload is the captured value
of position L - 1 - j of a chain of L flops, and the strobes after the chain's
last flop are masked.

A test is the following sequence.

1. ``test_mode`` = 1, ``rst_n`` = 1 and the other holds of section 8.1 are
   applied with ``scan_clk`` low.
2. The chain test shifts 0011 repeated into every chain (bit j is 1 when j
   mod 4 is 2 or 3). Patterns 0 and 1 are both chain tests, with no capture
   cycle after either, so the sequence goes through every chain twice and
   is compared while pattern 1 loads and while the first capture pattern
   loads.
3. Each capture pattern is loaded in 874 shift cycles, while the previous
   pattern is unloaded and compared.
4. In the capture cycle ``scan_en`` goes to 0 and the capture inputs take the
   pattern's values. The strobed outputs are compared, one ``scan_clk`` pulse
   captures into every flop, and ``scan_en`` returns to 1.
5. The last pattern is the reset pattern. Its load is followed by the reset
   procedure of three cycles with ``scan_en`` at 1 and the capture inputs at
   0. The first cycle's pulse is the load's last shift edge. In the second
   cycle ``scan_clk`` stays low and ``rst_n`` goes to 0. In the third
   ``rst_n`` returns to 1 with ``scan_clk`` still low, and the strobed outputs
   are compared, each scan output then showing its chain's last flop. The
   unload that follows starts with a shift edge, so its bit j is position
   L - 2 - j, and its bits from L - 1 on are masked.
6. After the last pattern one more shift of 874 cycles with scan inputs at 0
   unloads it.

A test of N patterns, of which C are capture patterns, takes
(N + 1) x 874 + C + 4 cycles of 40 ns: the shift cycles, the capture cycles,
the three cycles of the reset procedure and one that sets the holds. The
release of ``rst_n`` comes 35 ns before the next ``scan_clk`` edge, which
leaves the reset distribution's delay a wide margin, but this recovery is not
one of the sign-off checks, since the test modes hold ``rst_n`` at 1.

8.3 Test waveforms
------------------

Shift, capture and reset procedure cycles have the same waveform, given in
the following table as times after the cycle's rising edge of ``scan_clk``.
The input change and the strobe keep the 1.0 to 10 ns input and the 10 ns
output budgets of section 1.3.

=====================================  =================================================
Signal                                 Event in a 40 ns cycle
=====================================  =================================================
``scan_clk``                           rises at 0 ns and falls at 20 ns when pulsed,
                                       low otherwise
``scan_en``, ``rst_n`` and inputs      change at 5 ns
scan outputs and strobed outputs       strobed at 35 ns, before the next rising edge
=====================================  =================================================

An output strobed in a cycle was launched by the rising edge at the start of
that cycle, and an input applied in a cycle is taken by the rising edge that
starts the next one. The handoff package gives the patterns in STIL, with the
chains, waveforms and holds above.


9 Requests that meet
====================

The outcome where requests meet on one address or resource is given in the
following table.

================================================  ================================================================
Case                                              Outcome
================================================  ================================================================
two takes to one destination                      Both are placed as two routes. A release removes the one at its
                                                  placement only. The host must not route two sources to one
                                                  destination.
release of a route that a queued take moves       The release is served after the move, finds another destination
                                                  or none at its placement, and is STALE. The host sends it again
                                                  with the placement of the MOVED report.
replace of a moved or released route              STALE only, no add.
mirror write during a take                        Applied after the take ends, so the take sees the row as it was.
mirror write and takes not yet started            The mirror write is applied before the engine starts another
                                                  take.
mirror write that clears a written slot           The bit stays 1 and a REFUSED report is written, until the hold
                                                  frames after the next swap have ended.
mirror write while one is pending                 The MIRROR_DATA_LO write is dropped, and the pending write is
                                                  unchanged.
MIRROR_ROW or MIRROR_DATA_HI write while pending  The pending write keeps the row and data it was queued with. A
                                                  read-back started then sees the row after that write, which the
                                                  engine serves first.
TAKE write to a full queue                        Dropped, CORE_STATUS[18] set, no sequence number used.
TAKE write while the engine is stopped            Queued and served after the stop.
marker event during a take                        The take ends normally and the swap follows at the next frame
                                                  start.
SPI transaction while ``rst_n`` is low            No effect, ``spi_io`` not driven.
core access during a core reset                   Read: answered = 0, data 0, no side effect. Write: dropped,
                                                  SPI_STATUS[2] set. SPI registers answer normally. The same holds
                                                  during every clearing sweep.
core access just after a core reset               Not ready until the sweep has ended, then normal from the first
                                                  access.
REPORT_LO read of an empty FIFO                   Reads 0 and removes nothing.
BIST while routes are live                        Allowed. Outputs send 0 from the start, and every route, grant,
                                                  take and report is deleted.
core reset during BIST                            BIST stops, BIST_STATUS returns to 0 and the sweep follows the
                                                  reset.
================================================  ================================================================

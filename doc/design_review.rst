..
   -----------------------------------------------------------------------------
   design_review.rst    Design review findings, fixes and covering tests
   -----------------------------------------------------------------------------

###########################
Kerrville-XPT Design Review
###########################

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R12 come from the first review and R13 to R18 from a second reading of the
corrected plan. R19 to R23 come from the review of release 1.1, which bonds
the reserved pads and adds the capture mode, and R24 to R26 from a review of
release 1.2 at the chip's ports against the interface specification. Each
holds a failing case, and the specification carries its fix. The findings are listed in the following table with the test or run that
covers each.

===  ========================================  ========  ====================================  ==============================
ID   Failing case                              Severity  Fix                                   Test or run
===  ========================================  ========  ====================================  ==============================
R1   A chain of moves (X1 from s1 to s2, X2    high      A 3-bit hold count per map entry.     testbench run ``chains``
     from s2 to the free s3) needs s2 to                 The slot left by move j reads the
     carry both X2's old copy and X1's new               old page for j frames, so a chain
     copy in one frame, so one of them                   switches one move a frame and the
     switches without overlap.                           new route starts in frame k + 1.
R2   With the swap fixed 4 slots after the     high      The core decides the swap. The        testbench run ``marker``,
     marker, a four-move take that started               engine finishes its take, and reader  marker 0 to 150 core cycles
     just after the marker commits after the             and engine change page together at    before a frame start during a
     reader has changed page.                            the read-ahead of slot 0.             repack
R3   A salvo of repacking takes fills the      high      A take starts only when the FIFO has  testbench run ``salvo``
     report FIFO, and a take that waits for              room for five reports.
     room runs past 128 cycles and across a
     swap.
R4   Queue [add A, release (3,10)]. A's        high      A release carries the destination     testbench run ``chains``,
     repack moves X away from (3,10) and                 and acts only on a match, otherwise   stale release behind a move
     places A there, and the release removes             STALE.
     A.
R5   The controller clears a mirror bit that   high      The bit is kept set and a REFUSED     testbench run ``chains``,
     a route of this chip uses, before it                report is written.                    refused mirror write
     reads the report that placed it. The
     route is silent but reported placed.
R6   One candidate costs about 19 cycles, so   high      Free hints per mirror row, pipelined  testbench run ``candidates``,
     about 5 fit in 128. With one granted                route table reads, each candidate     ``repack_cycles``
     slot toward e on each middle and only               tested against its egress's hints in
     the last route movable, the search needs            one cycle.
     about 325 cycles.
R7   A core reset clears the local occupancy   high      A clearing sweep after ``rst_n``, a   testbench runs
     but not the maps or route table, so the             core reset and BIST, before SPI is    ``quarter_load`` (core reset
     next take lands on a live slot. BIST                answered. BIST stops traffic and      with 256 routes live, then a
     with live routes breaks the macros'                 disables each macro for a cycle       take and a read),
     enable rule.                                        around its BIST enable.               ``full_load`` (BIST with 1,024
                                                                                               routes live) and ``bist``,
                                                                                               ``make
                                                                                               check-four-state-reset``
R8   A two-flop reset synchronizer on          medium    SPI registers reset directly by       testbench runs ``resets`` and
     ``spi_sclk`` releases during the first              ``rst_n``, released while             ``power_up`` (first command
     command, whose first bits are lost and              ``spi_cs_n`` is high, command state   after ``rst_n`` from a random
     can decode as a write.                              cleared while it is high.             state)
R9   A route from an idle link in an active    medium    A bank and its four receivers switch  testbench run ``marker``, add
     bank, or from a bank switched on just               as one group, and the swap waits      from an idle group
     one frame before the swap, sends a frame            until every used group has been on
     that was never received.                            for 2,112 link cycles.
R10  22 pads of 80 um and two 180 um corners   high      Die of at least 2,430 um, from the    ``make check-floorplan``,
     need 2,120 um, and with bond pads and               pad row with bond pads and seal       ``make check-utilization``,
     seal ring a die of 2,150 um holds only              ring, or larger where the cells need  DRC with seal ring
     18 pads a side.                                     it, with a core 720 um smaller.
R11  Timed from the pin, ``irq`` leaves 4.43   high      The budget counts from the mean       sign-off timing of ``irq`` in
     ns for the clock tree, clock to output              arrival of ``core_clk`` at the        ``func`` and ``bist``
     and 3.4 ns of pad delay, so at most                 registers, 5 pF kept.
     about 0.1 ns for the tree.
R12  Link inputs fail hold by up to 0.7 ns     medium    Balanced link tree, delay cells at    sign-off hold at both corners
     against a balanced tree, and link                   the link data pads, paid from 4 ns    on ``link_in_*`` and
     outputs by about 0.4 ns because the data            or more of setup slack.               ``link_out_*``
     pad falls faster than the clock pad
     rises.
R13  Take A moves X from S to F, and a later   high      Slots written since the last swap     testbench run ``chains``, two
     take B in the same field moves X again              (changed) are not repack candidates.  takes in one field
     from F. The hold counts of the two takes
     break make before break.
R14  Repack cannot read 160 candidates from    high      A 4-bit egress tag per slot in flops  testbench run ``candidates``,
     the route table in 128 cycles.                      beside the local occupancy, and a     ``repack_cycles``
                                                         whole row of candidates tested per
                                                         cycle.
R15  The swap slips a frame when a repack      medium    No take starts during the read-ahead  testbench run ``marker``
     take is in progress at the read-ahead of            of output slots 60 to 63, and an add
     slot 0, or when an add from a group that            waits at the queue head until its
     was off delays the page.                            group has been on for 2,112 link
                                                         cycles.
R16  The controller withdraws a grant while    high      A mirror write may not clear a slot   testbench run ``chains``,
     the old copy of a moved or released                 changed since the last swap until     refused clear of a released
     route is still on air.                              the hold frames after the next swap   slot
                                                         end (REFUSED).
R17  Replacing a source takes a release and    medium    A replace take, a release and an add  testbench runs ``full_load``
     an add, and a marker between them                   in one request.                       (a salvo of 32 replaces) and
     silences the destination for a field.                                                     ``control``
R18  Memory BIST deleted the routes but left   high      The sweep after BIST clears the       testbench runs ``full_load``
     the local occupancy set.                            occupancy, tags, changed marks,       and ``bist``, a take after
                                                         hints, queue, swap and group state    BIST
                                                         too.
R19  With ``pm_pad`` on the analog pad's       high      Cut the pad-to-pad arc in the board   trial build with the ports,
     pad pin, a netlist model built from the             constraints, with its reason, and     then sign-off's function,
     Liberty (function ``pad``) loops the                build one trial netlist with the      power and lvs groups on it,
     port's net on itself.                               ports before the release depends on   then the whole run
                                                         it.
R20  The flow and its checks take the          high      The pad ring names ``pm_pad``, the    ``make place`` and the
     reserved pads as those that no port                 placement stage passes the analog     floorplan check (51 signal
     claims, and the placement stage refuses             ports, and the floorplan check        pads, each reserved pad
     an inout port with no delay.                        counts 51 signal pads.                bonded)
R21  Rebalancing the test-mode trees for       medium    Keep the trees' test-mode balance,    capture hold at three corners
     capture puts one more delay cell ahead              and mend a capture hold miss with     and the clock tree check in
     of the link mux and the scan_clk skew               delay at the capturing flop, checked  shift and capture
     near 0.74 ns.                                       against the func maximum delays.
R22  Capture has no sign-off entries: with     medium    A capture entry for the reset         the whole sign-off run with
     the reset synchronizers bypassed, the               bypass, optional capture entries for  ``capture``
     crossings check fails on ``rst_n``.                 ``scan_clk`` and the scan ports in
                                                         the limits, capture in the package
                                                         and the clock check.
R23  The clock tree check reads the typical    medium    Read each corner's own parasitics,    the clock tree check at slow
     parasitics at the slow and fast corners,            measure, and shorten the spread at    and fast in every mode
     where a 6% later long branch uses up the            its cause if it misses.
     41 ps skew margin.
R24  A link reset in a slot whose tick toggle  high      Clear the tick registers, frame       testbench run ``resets`` (8
     is 1 flips it, and a ``link_in_fs`` at              counts and received words with        link resets in the
     another position brings the next tick               ``rst_n`` alone. A copy-forward       copy-forward) and ``marker``
     early. Either cuts a copy-forward group,            group reads from the write pointer,   (6 frame syncs moved), each
     whose writes then take entries read one             so a cut group is done again.         followed by a swap
     to three places on.
R25  The false tick of R24 carries slot 0, so  high      As R24, a link reset makes no tick.   testbench run ``resets``
     a swap is decided while the link is in                                                    (CORE_STATUS read in 3 link
     reset.                                                                                    resets with a marker waiting)
R26  A read-back overtakes a mirror write      medium    A read-back waits behind a pending    testbench run ``control``
     that waits for report room, and shows               mirror write.
     the row before it.
===  ========================================  ========  ====================================  ==============================

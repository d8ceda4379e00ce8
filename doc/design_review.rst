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
corrected plan. Each holds a failing case, and the specification carries its
fix. The findings are listed in the following table with the test or run that
covers each.

===  ========================================  ========  ====================================  ==============================
ID   Failing case                              Severity  Fix                                   Test or run
===  ========================================  ========  ====================================  ==============================
R1   A chain of moves (X1 from s1 to s2, X2    high      A 3-bit hold count per map entry.     testbench, chains of 1 to 4
     from s2 to the free s3) needs s2 to                 The slot left by move j reads the     moves
     carry both X2's old copy and X1's new               old page for j frames, so a chain
     copy in one frame, so one of them                   switches one move a frame and the
     switches without overlap.                           new route starts in frame k + 1.
R2   With the swap fixed 4 slots after the     high      The core decides the swap. The        testbench, marker 0 to 150
     marker, a four-move take that started               engine finishes its take, and reader  core cycles before a frame
     just after the marker commits after the             and engine change page together at    start during a repack
     reader has changed page.                            the read-ahead of slot 0.
R3   A salvo of repacking takes fills the      high      A take starts only when the FIFO has  testbench, 32 repacking takes
     report FIFO, and a take that waits for              room for five reports.                with the host not reading
     room runs past 128 cycles and across a
     swap.
R4   Queue [add A, release (3,10)]. A's        high      A release carries the destination     testbench, that queue
     repack moves X away from (3,10) and                 and acts only on a match, otherwise
     places A there, and the release removes             STALE.
     A.
R5   The controller clears a mirror bit that   high      The bit is kept set and a REFUSED     testbench, that mirror write
     a route of this chip uses, before it                report is written.
     reads the report that placed it. The
     route is silent but reported placed.
R6   One candidate costs about 19 cycles, so   high      Free hints per mirror row, pipelined  testbench, 16-candidate case,
     about 5 fit in 128. With one granted                route table reads, each candidate     ``repack_cycles``
     slot toward e on each middle and only               tested against its egress's hints in
     the last route movable, the search needs            one cycle.
     about 325 cycles.
R7   A core reset clears the local occupancy   high      A clearing sweep after ``rst_n``, a   testbench, core reset at full
     but not the maps or route table, so the             core reset and BIST, before SPI is    load with a take and a read
     next take lands on a live slot. BIST                answered. BIST stops traffic and      just after; BIST with live
     with live routes breaks the macros'                 disables each macro for a cycle       routes; four-state reset
     enable rule.                                        around its BIST enable.               simulation
R8   A two-flop reset synchronizer on          medium    SPI registers reset directly by       testbench, first command after
     ``spi_sclk`` releases during the first              ``rst_n``, released while             ``rst_n``; each soft reset
     command, whose first bits are lost and              ``spi_cs_n`` is high, command state   alone in mid-traffic
     can decode as a write.                              cleared while it is high.
R9   A route from an idle link in an active    medium    A bank and its four receivers switch  testbench, add from an idle
     bank, or from a bank switched on just               as one group, and the swap waits      group just before a marker
     one frame before the swap, sends a frame            until every used group has been on
     that was never received.                            for 2,112 link cycles.
R10  22 pads of 80 um and two 180 um corners   high      Die about 2,430 um with a core of     floorplan check, DRC with seal
     need 2,120 um, and with bond pads and               about 1,710 um.                       ring
     seal ring a die of 2,150 um holds only
     18 pads a side.
R11  Timed from the pin, ``irq`` leaves 4.43   high      The budget counts from the mean       sign-off timing of ``irq`` in
     ns for the clock tree, clock to output              arrival of ``core_clk`` at the        ``func`` and ``bist``
     and 3.4 ns of pad delay, so at most                 registers, 5 pF kept.
     about 0.1 ns for the tree.
R12  Link inputs fail hold by up to 0.7 ns     medium    Balanced link tree, delay cells at    sign-off hold at both corners
     against a balanced tree, and link                   the link data pads, paid from 4 ns    on ``link_in_*`` and
     outputs by about 0.4 ns because the data            or more of setup slack.               ``link_out_*``
     pad falls faster than the clock pad
     rises.
R13  Take A moves X from S to F, and a later   high      Slots written since the last swap     testbench, two repacking takes
     take B in the same field moves X again              (changed) are not repack candidates.  in one field
     from F. The hold counts of the two takes
     break make before break.
R14  Repack cannot read 160 candidates from    high      A 4-bit egress tag per slot in flops  testbench, 160-candidate case,
     the route table in 128 cycles.                      beside the local occupancy, and a     ``repack_cycles``
                                                         whole row of candidates tested per
                                                         cycle.
R15  The swap slips a frame when a repack      medium    No take starts during the read-ahead  testbench, marker during a
     take is in progress at the read-ahead of            of output slots 60 to 63, and an add  repack near a frame start; add
     slot 0, or when an add from a group that            waits at the queue head until its     from an idle group
     was off delays the page.                            group has been on for 2,112 link
                                                         cycles.
R16  The controller withdraws a grant while    high      A mirror write may not clear a slot   testbench, mirror write after
     the old copy of a moved or released                 changed since the last swap until     a move
     route is still on air.                              the hold frames after the next swap
                                                         end (REFUSED).
R17  Replacing a source takes a release and    medium    A replace take, a release and an add  testbench, replace with a
     an add, and a marker between them                   in one request.                       marker at the queue
     silences the destination for a field.
R18  Memory BIST deleted the routes but left   high      The sweep after BIST clears the       testbench, BIST with live
     the local occupancy set.                            occupancy, tags, changed marks,       routes, then a take
                                                         hints, queue, swap and group state
                                                         too.
===  ========================================  ========  ====================================  ==============================

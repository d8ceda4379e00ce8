..
   -----------------------------------------------------------------------------
   integration.rst    Supplies, pads, clocks, reset and SPI bring-up
   -----------------------------------------------------------------------------

##################################
Kerrville-XPT Integration Notes
##################################

Kerrville-XPT is a flat IHP SG13G2 chip with 88 pads, 22 on each side, bond
pads outside the pad cells and the kit's seal ring. The die is at least 2,430
um square, and the README gives its size as built. The pins and registers are
given in the Kerrville-XPT Interface Specification. These notes give what the
board and the system must provide.


1 Supplies
==========

The chip has two supplies, as given in the following table. Timing is signed
off at the slow corner (core 1.08 V, I/O 3.0 V, 125 C) and at the fast corner.

========  =======  =================  ============================
Supply    Nominal  Pad cell           Pads
========  =======  =================  ============================
core VDD  1.2 V    sg13g2_IOPadVdd    5, at least one on each side
core VSS  0 V      sg13g2_IOPadVss    5, at least one on each side
I/O VDD   3.3 V    sg13g2_IOPadIOVdd  14
I/O VSS   0 V      sg13g2_IOPadIOVss  13
========  =======  =================  ============================

The static drop on the die is held within 1.6% per rail at full-load power
(Kerrville-XPT Specification, section 10.3). The drop of the package and board
adds to it, so it must be budgeted on top.


2 Pads
======

The pads of each side are listed in the following table in their order, west
and east from south to north, north and south from west to east.

=====  ==============================================================
Side   Pads in order
=====  ==============================================================
west   reserved, IOVDD, VDD, VSS, ``link_in_data[0]`` to
       ``link_in_data[7]``, ``link_in_clk``, ``link_in_fs``,
       ``link_in_data[8]`` to ``link_in_data[15]``
north  IOVSS, ``field_marker``, ``rst_n``, IOVDD, IOVSS, VDD, VSS,
       IOVDD, IOVSS, VDD, ``core_clk``, VSS, IOVDD, ``spi_sclk``,
       ``spi_cs_n``, ``spi_io[0]`` to ``spi_io[3]``, IOVSS, ``irq``,
       IOVDD
east   VDD, VSS, ``link_out_data[0]`` to ``link_out_data[7]``, IOVDD,
       ``link_out_clk``, ``link_out_fs``, IOVSS, ``link_out_data[8]``
       to ``link_out_data[15]``
south  reserved, IOVDD, IOVSS, IOVDD, IOVSS, VDD, VSS, IOVDD, IOVSS,
       ``test_mode``, ``scan_clk``, ``scan_en``, then IOVDD and IOVSS
       alternating (10 pads)
=====  ==============================================================

The pad instances are named by side and position, from ``pad_w_00`` to
``pad_s_21``, in the order of the table.

The two reserved pads are analog pad cells (sg13g2_IOPadAnalog) next to the 300
x 300 um keep-out at the southwest corner of the core, which is left for the
process monitor. They have no connection to the core.


3 Clocks
========

``core_clk`` (115 MHz) and ``link_in_clk`` (98.304 MHz) must both run whenever
the links carry audio. They are asynchronous, but the slot schedule relies on
37.4 core cycles in each 32-bit slot, so ``core_clk`` must not run below its
nominal frequency while the links run. ``link_in_clk`` is the clock that the
input links were launched with, and ``link_out_clk`` is forwarded with the
output links on the same pad type so that a receiver can sample them with it.
``spi_sclk`` runs only while ``spi_cs_n`` is low, at up to 25 MHz. Every input
must switch within 1 ns.

The ``irq`` budget is timed against ``core_clk`` as the chip's registers see
it. The controller that samples ``irq`` must take its clock from the same board
distribution as ``core_clk``.


4 Reset sequence
================

The chip is brought up in the following steps:

1. Apply both supplies with ``rst_n`` low, ``spi_cs_n`` high, and
   ``test_mode``, ``scan_en`` and ``scan_clk`` low. These three test pins stay
   low in functional use.
2. Start ``core_clk`` and ``link_in_clk``.
3. Release ``rst_n`` with both clocks running and ``spi_cs_n`` high. The core
   clears its memories, which takes about 5 us.
4. Start ``link_in_fs`` and the links. The chip locks to the first frame sync.

A core or link reset alone is made through RESET_CONTROL. A core reset deletes
every route and every grant, so the host writes the mirror again after it.


5 SPI bring-up
==============

The host starts the chip over SPI in the following steps:

1. Read ID, which must return 0x4B585054, and poll SPI_STATUS until bits 0
   (core ready) and 1 (link ready) are 1.
2. Write every mirror row with the slots that the router controller grants to
   this chip, waiting for CORE_STATUS[19] = 0 between rows.
3. Set CORE_CONTROL[0] to enable ``irq``.
4. Write takes, and read the reports when ``irq`` is high. The routes go on air
   at the page swap after the next marker.

``spi_cs_n`` must stay high for at least one ``spi_sclk`` period between
transactions. A write that found the core not ready sets SPI_STATUS[2], which
the host clears through SPI_STATUS_CLEAR.


6 What the system provides
==========================

The system must provide the following:

- ``field_marker`` from the video reference, high and low for at least 4 link
  cycles each and timed against ``link_in_clk``
- one receiver with at most 10 pF on each link output and on ``link_out_clk``,
  and one device on a short trace, at most 5 pF, on each SPI pin and on
  ``irq``
- slot grants for this chip on the middle-to-egress links, kept in step with
  the mirror
- a host that reads the reports, because the engine stops while the report
  FIFO is nearly full
- the process monitor for the keep-out and its two reserved pads, if one is
  used

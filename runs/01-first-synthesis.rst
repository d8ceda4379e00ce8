.. ----------------------------------------------------------------------------
.. 01-first-synthesis.rst    First synthesis and the queue depth
.. ----------------------------------------------------------------------------

==============================
Run 01: first synthesis
==============================

The first synthesis of the full RTL was made to count cells and to set
``QUEUE_DEPTH``. It used the slow-corner library, the functional constraints
and the register policy that keeps every register (about 5% more cells than a
free synthesis). The engine files were still being written, so the count
covers an earlier engine.

The counts at the two depths are given below.

================================  ===============  ===============
Item                              Depth 32         Depth 16
================================  ===============  ===============
All cells, pads and SRAMs in      46,022           42,898
Buffers                           2,767            2,940
Logic cells, buffers aside        43,156           39,859
Flip-flops                        14,597           12,993
Clock gates                       1,264            1,232
================================  ===============  ===============

The plan's estimate of 32,000 cells is exceeded at every accepted depth, so
``QUEUE_DEPTH`` was set to 16, the depth that comes nearest. The flip-flops
are dominated by the engine's local occupancy (6,160 flops for the used bits,
egress tags and changed marks), then the link data path (3,429) and the report
FIFO and take queue (3,250 together at depth 32). The plan had estimated about
5,000 core and 2,100 link flops; the egress tags (4,096 flops) that the second
review asked for account for most of the difference.

Later syntheses of the finished RTL at depth 16 gave 50,902 cells (repack
frontier added) and then 55,575 cells, 51,207 logic cells buffers aside and
13,973 flops, after the second level of clock gating and the engine's
per-middle write multiplexers. That figure stands in the README.

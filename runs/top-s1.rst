.. ===========================================================================
.. top-s1.rst : first synthesis of the top level
.. ===========================================================================

===============================================
Run top-s1: first synthesis of the top level
===============================================

1. Setup
========

The top level was synthesized at P = 2 with ``make synth-top``, with the six
pipes as black boxes and the flow constraints of the top level. Libraries
and settings were those of run pipe-s1.

2. Result
=========

The totals are listed below. Slack is the synthesis tool's own timing, with
ideal clocks and wires by fan-out.

=============================== =============
Figure                          Value
=============================== =============
Cells                           46,375
Registers                       13,905
Area                            6,965.7 um2
Area per cell                   0.150 um2
Worst slack                     -49 ps
=============================== =============

The cells of each unit are listed below.

=============================== ========= =========
Unit                            Cells     Registers
=============================== ========= =========
Result gather                   40,486    12,096
  Six result queues             36,804    10,464
  Tag queue                     1,039     442
  Own logic                     2,643     1,190
Request distributor             3,369     1,357
Fill distributor                779       378
Miss arbiter                    284       58
Reset distribution              18        16
Top level and port logic        1,433     0
=============================== ========= =========

3. Decisions
============

The result queues hold six times 18 entries of 96 bits in flip-flops and
take 79% of the top level, against 15,000 cells in the plan's estimate. With
the pipe of run pipe-s1 the block comes to 6 x 55,347 + 46,375 = 378,457
cells at P = 2. After the RTL update, runs pipe-s2 and top-s2 give
6 x 54,178 + 52,453 = 377,521, and runs pipe-p1s and top-p1s give
6 x 39,074 + 52,429 = 286,873 at P = 1.

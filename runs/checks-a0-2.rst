.. ===========================================================================
.. checks-a0-2.rst : own checks on the A0 layouts of run top-a0-r7
.. ===========================================================================

=========================================================
Run checks-a0-2: own checks on the A0 layouts of top-a0-r7
=========================================================

1. Setup
========

The project's own checks ran on the routed A0 pipe and top of run
top-a0-r7 (commit f9b6336, the final ECO stage), each from the saved
databases.

.. code-block:: none

   make flat-timing clock-trees layout-figures scan-shift-pipe scan-shift-top \
        reset-pipe reset-top ir VARIANT=a0

2. Results
==========

================================ ============================= =============================
Check                            Run checks-a0 (commit 3332a77) This run
================================ ============================= =============================
Flat timing, slow, func          -225 ps (scan inputs), pipe   -11.2 ps setup and -13.8 ps
                                 to top -114 ps, top to pipe   hold, request inputs only;
                                 -69 ps                        pipe to top +35.2 ps, top to
                                                               pipe +5.8 ps
Flat timing, fast                -26 ps hold at inputs         passes in both modes
Clock trees, slow corner         3,681 pins over 60 ps, worst  22 pins over 60 ps, worst
                                 103.4 ps                      76.6 ps at leaf buffers' inputs
Clock trees, typical and fast    passes                        passes
Static IR, both levels stacked   VDD 3.25%, VSS 7.21%          worst 1.41% of 3%; the top
                                 (limit 3%)                    alone 1.685% on VDD against
                                                               its 1.5%
Scan shift                       8 and 4 chains pass           8 and 4 chains pass
Four-state reset                 passes                        passes at both levels
SLVT share of the block          21.0%                         27.3% (limit 35%)
Channels                         11.664 um                     11.664 um, spine 11.880 um
================================ ============================= =============================

.. code-block:: text

   FAIL  inputs, setup -11.2 ps
   FAIL  inputs, hold -13.8 ps
   flat_timing: FAIL, ktex_top, slow, func
   buffer          3102      76.6  clkbuf_leaf_352_clk_core/A
     FAIL  22 clock pins over 60 ps
   top   VDD     10.614   1.685   1.50  PHY_EDGE_ROW_4_4_Left_5696 at (402.46, 2.43)
   top VDD: 1.685% over 1.50%

3. Diagnosis
============

Flat timing now agrees with the hierarchy: both read the request inputs
as the only misses at the slow corner, and no path across the pipes'
boundary fails, since the pipes' views carry their wires. The request
unit's registers sit by the clock ports, and the tree clocks them apart
from the mean by up to 76 ps.

The remaining clock slew misses are the inputs of leaf buffers in the
spine's west end, driven by one upper buffer each. The top's own IR drop
peaks in the thin band of rows between the die's south edge and the south
row of pipes, which the pipes' M8 pairs do not cover and the core grid's
M8 straps beside the partitions do not reach. Both levels stacked stay
within their 3%.

4. Not checked
==============

None of these checks ran on B0.

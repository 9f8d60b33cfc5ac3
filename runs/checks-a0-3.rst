.. ===========================================================================
.. checks-a0-3.rst : the project's own checks on the A0 layouts of run r11
.. ===========================================================================

=====================================================
Run checks-a0-3: own checks on the A0 layouts (r11)
=====================================================

.. code-block:: none

   make flat-timing clock-trees ir VARIANT=a0
   make -k clock-trees ir scan-shift-top reset-top layout-figures VARIANT=a0

The first call stopped after flat-timing failed; the second ran the rest.

================================ ============================= =============================
Check                            Run checks-a0-2 (layout r7)   This run (layout r11)
================================ ============================= =============================
Flat timing, slow, func          -11.2 ps setup, -13.8 ps      -54.4 ps on request inputs,
                                 hold, request inputs only     -57.0 ps on req_ready out;
                                                               hold -5.6 ps on scan inputs;
                                                               pipe to top +9.7 ps, top to
                                                               pipe +41.9 ps
Flat timing, fast                passes                        hold -1.4 ps on scan inputs
Clock trees, top                 22 pins over 60 ps at SS,     35 pins at SS, 7 at TT and
                                 worst 76.6 ps                 FF, worst 84.9 ps (FF) at
                                                               upper buffers' inputs
Clock trees, pipe                passes                        passes
Port registers from the mean     not read                      -21.1 to +18.6 ps at FF
Static IR, stacked               1.41% of 3%                   1.17% of 3%
Static IR, top alone             1.685% VDD of its 1.5%        1.717% VDD of its 1.5%
Scan shift                       8 and 4 chains pass           8 chains of the top pass
Four-state reset                 passes                        passes
SLVT share of the block          27.3%                         24.8% (limit 35%)
Pipe utilization, cells/free     63.3% of the core             66.1% of the free area
Channels                         11.664 um                     11.664 um
================================ ============================= =============================

Cells by origin (make layout-figures):

.. code-block:: text

   level        synthesis     ports     clock      hold    repair      ties       all
   ktex_pipe        43398       488       968      2902      3891       595     52242
   ktex_top         30426       850      1445      5789      6535         0     45045

Flat timing and the sign-off command agree: only the request unit's ports
miss setup, and no path across the pipes' boundary fails. The scan
inputs' hold misses at the top also stand in the sign-off run
(top-a0-so3). The pipe-level scan shift, which run checks-a0-2 ran, was
not run here.

.. ===========================================================================
.. checks-a0-4.rst : the project's own checks on the A0 layouts of r15
.. ===========================================================================

=====================================================
Run checks-a0-4: own checks on the A0 layouts (r15)
=====================================================

Layout r15 is the A0 top of run top-a0-so5 (commit ce8e9c5) with its GDS
merged again by commit 6287947, on the pipe of run pipe-a0-so8. The checks
read the databases, not the GDS.

.. code-block:: none

   make -k flat-timing clock-trees ir scan-shift-top reset-top layout-figures VARIANT=a0

================================ ============================= =============================
Check                            Run checks-a0-3 (layout r11)  This run (layout r15)
================================ ============================= =============================
Flat timing, slow, func          -54.4 ps on request inputs,   -55.7 ps at res_data[72] out;
                                 -57.0 ps on req_ready out;    hold -37.3 ps from req_data[443]
                                 hold -5.6 ps on scan inputs   to word_ready; top -15.1 ps;
                                                               pipe to top +9.8 ps, top to
                                                               pipe +41.9 ps
Flat timing, fast                hold -1.4 ps on scan inputs   hold -13.0 ps
Clock trees, top                 35 pins over 60 ps at SS,     50 pins at SS, 7 at TT and
                                 7 at TT and FF, worst 84.9 ps FF, worst 90.6 ps (SS) at
                                                               clkbuf_3_1_0_clk_core/A
Clock trees, pipe                passes                        passes
Port registers from the mean     -21.1 to +18.6 ps at FF       -22.4 to +18.5 ps at FF
Static IR, stacked               1.17% of 3%                   1.17% of 3%
Static IR, top alone             1.717% VDD of its 1.5%        1.718% VDD of its 1.5%
Scan shift                       8 chains of the top pass      8 chains of the top pass
Four-state reset                 passes                        passes, 4 of 4 outputs
SLVT share of the block          24.8%                         24.7% (limit 35%)
Pipe utilization, cells/free     66.1% of the free area        66.1% of the free area
Channels                         11.664 um                     11.664 um
================================ ============================= =============================

The flat run extracts both levels with the flow's own rules
(scripts/level_parasitics.tcl). On the same layout, sign-off's own
extraction reads the ready decision's setup at -8.4 ps and its hold at
-2.5 ps, and passes every result output (run top-a0-so5), while the flat
run reads -15.1 ps, -37.3 ps and -55.7 ps. The project's timing probe,
which reads the flow's SPEF with sign-off's libraries and constraints,
read -30 ps at res_data[72] as well, so at least part of the gap lies in
the extraction rather than in the hierarchy. It was not traced further or
closed in this session.

The top's clock tree check fails on the same upper buffers' inputs as
before (clkbuf_3_1_0_clk_core/A at 90.6 ps at SS) and on the moved ready
registers' clock pins (req_ready at 81.5 ps at SS), which sign-off's
typical-corner check passes at 54.4 ps.

.. ===========================================================================
.. pipe-a0-pl17.rst : pipe placed at full size in A0 and B0
.. ===========================================================================

===========================================
Run pipe-a0-pl17: pipe placed at full size
===========================================

1. Setup
========

The pipe was placed with ``make place-pipe`` and checked with
``make early-pipe``, for ``VARIANT=a0`` and ``VARIANT=b0``. The outlines come
from run pipe-s1 at 61% and 65% utilization. The settings are listed below.

=================================== ==============================================
Setting                             Value
=================================== ==============================================
A0 outline                          120.096 um x 146.880 um
B0 outline                          130.032 um x 127.440 um
Clocks                              clk_core 689.6 ps, clk_fabric 1000 ps
Margins                             3% setup uncertainty, 8 ps hold, 5% derates
Corners                             SS and FF, LVT, RVT and SLVT
Scan                                Every flip-flop an SDFH, four chains stitched
                                    by place after the first global placement
Clock gates                         The 39 of the RTL, kept
Placement density                   0.75
Repair                              Stock repair after detailed placement, with
                                    the platform's weak cells barred
=================================== ==============================================

2. Results
==========

Slack is the slow corner's on estimated wires after placement and repair,
with ideal clocks. Hold is the fast corner's. The results of the last run
of each variant are listed below. The RTL changed between the two runs.

=================================== ============ ============
Figure                              A0           B0
=================================== ============ ============
Cells after synthesis               54,765       54,328
Worst setup slack, clk_core         -10.3 ps     -79.3 ps
Worst setup slack, clk_fabric       +118.7 ps    +122.0 ps
Total negative slack, SS            -0.61 ns     -12.17 ns
Worst hold slack, clk_core, FF      +9.6 ps      +9.7 ps
Placed cells                        59,344       58,196
Cell area                           8,980.7 um2  8,863.0 um2
SLVT share of cells                 32%          31%
Early sign-off checks               5 of 5 pass  5 of 5 pass
=================================== ============ ============

The RTL kept changing while these runs went on. On the RTL of 55,610 cells,
run pipe-a0-pl19 gave -47.7 ps on clk_core and +106.6 ps on clk_fabric in
A0, and its early checks passed too. Across all A0 and B0 runs at density
0.75 the core slack lay between -10 and -80 ps, and the fabric slack
between +72 and +155 ps.

The scan chains hold about 3,500 core flip-flops each on chains 0 to 2 and
about 110 fabric flip-flops on chain 3. Each synchronizer's two stages stand
next to each other in their chain. The sign-off crossings check, run on the
placed A0 netlist of this run, passed with the chains in place.

3. Settings
===========

The density and the draw of global placement move the core slack by tens of
picoseconds on one netlist. The runs below share the netlist of 52,495
cells, and the run table holds each of them.

=================================== =========================================
Setting                             Worst setup slack, clk_core
=================================== =========================================
Density 0.68, three draws           -38.6, -40.9, -62.1 ps
Density 0.72, two draws             -102.6, -42.9 ps
Density 0.75, three draws           -32.2, -20.0, -12.5 ps
Density 0.78, two draws             -76.3, -14.0 ps
Density 0.85                        -85.4 ps
High repair effort, density 0.68    -60.6 ps
Area priced at 10% per 1% of period -44.1 ps
Maximum synthesis effort            -40.0 ps
=================================== =========================================

Density 0.75 was kept. Higher effort in repair or synthesis gained nothing.
A density of 0.62 gave the same placement as 0.68. Without the bar on the
platform's weak cells, the floorplan repair put in some 15,000 of them.

4. Paths
========

The same RTL paths lead in every run. They are listed below with the worst
slack seen on them at placement.

=============================================================== ========================================================================= =========
Start                                                           End                                                                       Worst
=============================================================== ========================================================================= =========
``u_line_store.u_texel_read.tx_luma``, ``tx_cb``, ``tx_cr``     ``u_bilinear.g_lane[*].g_channel[*].top``, ``bottom``                     -102.6 ps
``u_bilinear.g_lane[*].g_channel[*].top``, ``bottom``, ``down`` ``u_bilinear.channel_out``                                                -97.3 ps
``u_colour_convert.matrix``                                     ``u_colour_convert.g_lane[*].g_colour[*].cr_offset_sum``                  -96.9 ps
``u_bilinear.channel_out``                                      ``u_colour_convert.g_lane[*].g_colour[*].cr_offset_sum``, ``luma_cb_sum`` -83.8 ps
``u_line_store.u_tag_stage.s1_lanes``                           ``u_line_store.u_tag_stage.s1_busy``                                      -31.5 ps
``u_view_table.u_low_ram.u_ram``                                ``u_address_map.scale_high``                                              -20.0 ps
=============================================================== ========================================================================= =========

Each bilinear stage holds a subtraction, a signed product of 11 by 9 or 19
by 9 bits and a sum in one cycle, and each colour stage two products of
16 by 10 bits and their sum. These stages need to be cut, or their
subtractions moved into the stage before, for the pipe to close with margin
at placement.

.. ===========================================================================
.. top-pl2.rst : both levels placed, the top on the pipe's own views
.. ===========================================================================

=====================================================================
Runs top-a0-pl2 to pl11 and top-b0-pl2 to pl4: top on the placed pipe
=====================================================================

1. Purpose
==========

This run placed the pipe on the outlines of run top-fp2, wrote its
abstract and timing views, and placed the top level on them in A0 and B0.
It then ran the floorplan check and the early sign-off checks on every
placed level.

2. What was run
===============

The final figures, runs pipe-a0-pl24, pipe-b0-pl7, top-a0-pl12 and
top-b0-pl5, come from the last run of the CI target on the shared build,
run ci-5, which runs the steps below for ``VARIANT=a0`` and then for
``VARIANT=b0``.

.. code-block:: none

   make place-pipe views-pipe early-pipe VARIANT=a0
   make place-top check-top early-top VARIANT=a0
   make check-top-moved

The pipe netlist had 44,034 cells with 10,976 flip-flops, and the top's
30,816 cells with 16,026 flip-flops. The pipe's views come from its placed
database with ideal clocks, so the top's paths into and out of the pipe
leave out the pipe's clock tree.

3. Results
==========

Slack is the slow corner's on estimated wires after placement and repair,
with ideal clocks, and hold is the fast corner's. The top's figures are
those of the functional mode, which the flow's mode equals once scan_en
has its shift budget. The results are listed below.

=================================== ============ ============ ============ ============
Figure                              Pipe A0      Pipe B0      Top A0       Top B0
=================================== ============ ============ ============ ============
Worst setup slack, clk_core         +4.5 ps      +12.0 ps     +25.6 ps     +52.6 ps
Worst setup slack, clk_fabric       +84.2 ps     +136.8 ps    +158.1 ps    +155.1 ps
Worst hold slack, clk_core, FF      +3.7 ps      +1.0 ps      n/a          n/a
Placed cells, taps and macros aside 47,598       47,618       38,404       37,999
Placed utilization                  60.1%        64.5%        53.1%        57.1%
Floorplan check                     n/a          n/a          holds        holds
Early sign-off                      5 of 5 pass  5 of 5 pass  5 of 5 pass  5 of 5 pass
=================================== ============ ============ ============ ============

The top's utilization is that of its cells over the spine and channels.
The B0 check also found the west and notch pins equal to A0's and the 602
south pins in A0's order. On a copy of the placed A0 top with ``u_pipe2``
moved 4.32 um east, the check failed with 6 misses, as in run top-a0-chk1.

The worst paths are listed below.

============ ========== ======================================================== ===========================================
Level        Clock      Start                                                    End
============ ========== ======================================================== ===========================================
Pipe A0      clk_core   ``u_address_map.map_position[39]``                       ``u_clamp_siting.g_lane[1].chroma_xb[11]``
Pipe A0      clk_fabric ``pfill_valid``                                          ``u_line_store.u_fill_writer.drop_count[5]``
Pipe B0      clk_core   ``u_line_store.u_texel_read.tx_cb[39]``                  ``u_bilinear.g_lane[1].g_channel[1].top[16]``
Pipe B0      clk_fabric ``pfill_valid``                                          ``u_line_store.u_fill_writer.drop_count[1]``
Top A0       clk_core   ``req_data[441]``                                        ``u_request.req_ready``
Top A0       clk_fabric ``u_fill.u_order.entries[21][0]``                        ``scan_out[7]``
Top B0       clk_core   ``req_data[441]``                                        ``u_request.word_ready``
Top B0       clk_fabric ``u_fill.pfill_data[81]``                                ``u_pipe4`` fill data pins
============ ========== ======================================================== ===========================================

4. Settings
===========

The top's first placements on the pipe's views missed the core clock by
far. Three changes to the top's flow brought it in, each tried on the
netlist of that moment. Runs differ by their netlists as well, since the
RTL changed between them. The steps are listed below.

============ ========================================= ============= ============= ============================
Run          Setting                                   clk_core,     clk_core,     Worst end, functional mode
                                                       flow mode     func mode
============ ========================================= ============= ============= ============================
top-a0-pl2   As left, weak cells free in the top       -159.3 ps     -37.1 ps      ``res_data[588]``
top-a0-pl3   Weak cells barred before each repair      -230.2 ps     -115.0 ps     ``u_request.req_ready``
top-a0-pl4   And a fanout bound of 32 in the flow      -94.2 ps      -0.8 ps       ``u_request.word_ready``
top-b0-pl2   The same in B0                            -71.7 ps      -65.2 ps      ``res_data[235]``
top-a0-pl5   The same on the netlist of run ci-1       -150.8 ps     -66.1 ps      ``u_request.req_ready``
top-b0-pl3   The same in B0                            -107.8 ps     -22.9 ps      ``u_request.word_ready``
top-a0-pl6   Second placement draw of both levels      -251.6 ps     -171.6 ps     ``u_gather.queue_pop[0]``
top-a0-pl7   Third placement draw of both levels       -106.5 ps     -80.0 ps      ``u_request.word_ready``
top-a0-pl8   And scan_en at its shift budget           +28.8 ps      +28.8 ps      ``res_data[585]``
top-a0-pl9   The same, second draw                     +42.3 ps      +42.3 ps      ``res_data[384]``
top-a0-pl10  The same, third draw                      +50.3 ps      +50.3 ps      ``res_data[592]``
top-a0-pl11  The same on the netlist of run ci-3       +42.1 ps      +42.1 ps      ``res_data[386]``
top-b0-pl4   The same in B0                            +41.1 ps      +41.1 ps      ``res_data[110]``
top-a0-pl12  And every inferred gate on scan_en        +25.6 ps      +25.6 ps      ``u_request.req_ready``
top-b0-pl5   The same in B0                            +52.6 ps      +52.6 ps      ``u_request.word_ready``
============ ========================================= ============= ============= ============================

The top had no hook that bars the platform's weak cells, so its floorplan
and placement repairs put in 3,521 of them. The flow mode timed scan_en
against the functional clock, as the sign-off modes never do, and its
thousands of late ends on the tree to 16,000 scan flip-flops and 826 clock
gates steered placement and repair away from the functional paths. The
specification times the scan ports in shift mode alone, at 30% of 10 ns.
The same change on the pipe moved its slack by no more than the spread of
its placement draws, from +4.5 to +13.4 ps on clk_core over three draws.

In runs up to top-a0-pl11, 48 of the top's 826 inferred clock gates kept
their test enable low, since synthesis tied it through buffers, which the
scan step did not follow. The step now follows buffers back to the tie,
hands every inferred gate to scan_en and removes the ties and buffers left
unread. That changed the top's netlist and moved its slack to that of
runs top-a0-pl12 and top-b0-pl5.

5. Decisions
============

* Both flows bar the weak cells before the floorplan's repair and the
  repair after placement.
* The top's flow sets a fanout bound of 32 in its flow mode, so that
  scan_en gets a buffer tree.
* The scan step hands the test enable of every inferred clock gate to
  scan_en, also where synthesis tied it through buffers.
* In the flow mode of both levels, scan_en's paths carry the shift budget
  of 7 ns. Every other path between the clocks keeps the bound of one core
  period with no hold check.
* No RTL path misses at placement in this run. The nearest are the pipe's
  address map into clamp and siting at +4.5 ps in A0, the texel read into
  the bilinear filter at +12.0 ps in B0, and the top's next state of
  ``u_request.req_ready`` from the request's header bits at +25.6 ps in A0.
  That last path missed by up to 115 ps in earlier runs and has seven gates
  of logic after a port budget of 310 ps, so it stays the first candidate
  for RTL work. The ``res_data`` outputs, whose wires cross the south row
  with no room for buffers, follow at +43 ps in A0.

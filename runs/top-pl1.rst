.. ===========================================================================
.. top-pl1.rst : top level placed at full size in A0 and B0
.. ===========================================================================

===========================================
Runs top-a0-pl1 and top-b0-pl1: placement
===========================================

1. Purpose
==========

This run placed the top level at full size with the real clocks and the
pipes as hard macros, and measured slow-corner slack, the floorplan check
and the early sign-off checks in both revisions.

2. What was run
===============

The netlist is ``build/ktex_top/synth/ktex_top.v``, 52,407 cells with
15,596 registers, and the pipes are 120.096 x 146.88 um in A0. The pipes are the stand-in views of the floorplan sizes,
since the pipe's flow had written no abstract yet. The flow's constraints
had lost the bound on paths between the two clocks, so the test inputs,
which carry delays on both clocks, were timed across them. The run's
constraints therefore sourced ``constraints/ktex_top_flow.sdc`` and bounded
both directions to one core period with ``set_max_delay
-ignore_clock_latency`` and no hold check, as the pipe's constraints do.

.. code-block:: none

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/ktex_top/config.mk \
     WORK_HOME=build/ktex_top/a0/orfs FLOW_VARIANT=base KTEX_REVISION=A0 \
     NUM_CORES=8 do-1_synth do-floorplan do-place do-3_6_place_repair_timing
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/ktex_top/config.mk \
     WORK_HOME=build/ktex_top/a0/orfs FLOW_VARIANT=base KTEX_REVISION=A0 \
     NUM_CORES=4 run RUN_SCRIPT=flow/ktex_top/slack.tcl RUN_LOG_NAME_STEM=slack
   python3 scripts/check_floorplan.py \
     build/ktex_top/a0/orfs/results/asap7/ktex_top/base/3_6_place_repair_timing.def \
     --revision A0 --pipe-lef build/ktex_top/standin/A0/ktex_pipe.lef \
     --pins build/ktex_top/a0/orfs/results/asap7/ktex_top/base/pins.tsv \
     --other-pins build/ktex_top/b0/orfs/results/asap7/ktex_top/base/pins.tsv
   signoff run signoff/ktex_top.toml -D variant=a0 --early \
     build/ktex_top/a0/orfs/results/asap7/ktex_top/base/3_6_place_repair_timing.def \
     --out build/ktex_top/a0/early -j 4

The router and the cell bans came from the make include, as its orfs macro
passes them, and the DEF was written from the placed database. B0 ran the
same with ``b0`` and ``B0``. The early checks were lock, placement (taps),
exceptions, constrained and sdc. The pipe had no Liberty there, so paths
into and out of it were not judged.

3. Results
==========

Slack is the slow corner's on estimated wires after placement and repair.
The flow mode times the test inputs at the functional clocks, as the flow's
constraints do. The func mode holds them low, as sign-off's func mode does.
The results are listed below.

=================================== ============ ============
Figure                              A0           B0
=================================== ============ ============
clk_core, flow mode                 -66.2 ps     -67.0 ps
clk_core, func mode                 -66.2 ps     -44.9 ps
Failing core endpoints, func mode   104          6
clk_fabric, both modes              +149.7 ps    +114.0 ps
Top cells                           58,345       61,320
Top cell area over spine and        63.9%        73.2%
channels
Floorplan check                     holds        holds
Early sign-off                      PARTIAL,     PARTIAL,
                                    5 of 5 pass  5 of 5 pass
=================================== ============ ============

The fabric target of -50 ps is met in both revisions. The core target of
-34 ps is missed in both. In A0 the worst core endpoint is
``u_request.req_ready``, whose next state comes from the credit registers
of the request distributor through a dozen gates, with little wire. It was at
-89 ps in an earlier B0 run of the same netlist on the taller pipes, and
at -78 and -100 ps in A0 runs of earlier netlists, so it stands by its
logic, not by the floorplan. The next core endpoints, from -58 to -41 ps, are the
result register's bits behind the read mux of each 18-entry result queue,
and a few ``res_data`` outputs. The flow mode adds the scan enable's paths
to 15,596 SE pins within the functional period, which set B0's -67.0 ps.
An earlier A0 run of the same netlist, with the pipe 179.28 um tall, gave
-19.6 ps in func mode, so a run differs from the next by some 40 ps.

4. Decisions
============

* Rows run up to the partitions with one row and four sites to spare, and
  up to the notch channel. In an earlier A0 run this gained about 1,100 um2
  for top cells and took the second worst core endpoint from -69 to -45 ps.
* Each pipe's result pins sit under that pipe's result pins. With the bits
  spread in index order, the output paths of ``res_data`` reached -59 ps
  in an earlier run.
* No port buffers, and a placement density of 0.80.
* Rows and taps under the keep-outs are removed, so that the tap rule of
  the early checks passes. With only the taps removed, 36% of the rows had
  no tap within 30 um and the early placement check failed.

.. ===========================================================================
.. b0-r2.rst : B0 re-closed from its frozen start, keeping the logic
.. ===========================================================================

=============================================================
Run b0-r2: B0 from its frozen start, with the logic kept
=============================================================

1. Causes
=========

Run pipe-b0-so1's frozen check started from the synthesized netlist, which
has no scan, and counted the scan flip-flops and chains as 10,991 changes
of logic. With the start moved to the netlist after scan (make
frozen-start-pipe: the frozen netlist once layout has swapped in scan and
stitched its chains), run pipe-b0-so2 still read 7,086 changes: the
layout repair had rebuilt cones of logic (remap* cells) and changed the
cones behind clock gates, which a [frozen] logic table does not allow.

2. Fixes
========

- The B0 configurations start from make frozen-start-pipe and
  frozen-start-top, with their reason.
- Every step of a B0 layout keeps the frozen netlist's logic: no rebuilt
  cones, pin swaps, dropped inverters or copied clock gates
  (tools/hooks/keep_logic.tcl).
- The pipe's SRAMs on a 4 nm grid and the top's lengthened M7 landings, as
  in A0.

.. code-block:: none

   make finish-pipe views-pipe frozen-start-pipe VARIANT=b0
   make finish-top frozen-start-top VARIANT=b0
   signoff run signoff/ktex_pipe_b0.toml -j 6 -D variant=b0 -D build=build --record --out build/signoff/ktex_pipe-b0   (run pipe-b0-so3)
   make -k flat-timing clock-trees ir scan-shift-top reset-top layout-figures VARIANT=b0                                (run checks-b0-1)

3. Results
==========

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 36 s
   fail setup/func/SS: -0.031853 ns (at least 0), preq_data[71] to u_view_table.u_high_ram.u_ram/we_in; 209 of 23156 endpoints miss, by 1.478 ns in all
   fail hold/func/SS: -0.001604 ns (at least 0), u_bilinear.channel_out[0][0][4]$_DFF_P_/QN to ...stored[42]$_SDFF_PP0_/SI
   SIGNOFF FAIL ktex_pipe-b0 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

=================================== ================= =================
Figure                              b0-r1 (pipe-b0-so1) b0-r2 (pipe-b0-so3)
=================================== ================= =================
Frozen, logic                       10,991 changes    passes
Pipe setup, slow corner             +2.1 ps           -31.9 ps (209)
Pipe hold                           +5.5 ps           -1.6 ps (1)
Pipe cells over free area           -                 74.4% (67.0% of the core)
Top setup, flow after the ECO       -                 -109.1 ps
=================================== ================= =================

The own checks on the B0 layouts (run checks-b0-1, make targets as above):

================================ ==========================================
Check                            B0 layouts of this run
================================ ==========================================
Flat timing, slow, func          -115.5 ps setup (top to pipe -89.0 ps,
                                 inside the pipes -28.1 ps, top -52.4 ps);
                                 hold -1.8 ps inside the pipes
Flat timing, fast                hold -1.6 ps in the top
Clock trees, top                 83 pins over 60 ps at SS, 13 at TT, 11 at
                                 FF, worst 100.7 ps (SS)
Clock trees, pipe                passes
Static IR, stacked               2.885% of 3%
Static IR, pipe fed by the top   2.381% on VDD at the view SRAMs of u_pipe4
Static IR, top alone             VDD 1.358%, VSS 1.533% of 1.5%
Scan shift                       8 of 8 chains pass
Four-state reset                 passes
SLVT share of the block          17.6% (limit 35%)
Pipe utilization                 74.4% of the free area, 67.0% of the core
Channels                         11.664 um
================================ ==========================================

4. What it decided
==================

B0's frozen check now passes, and B0's figures are recorded. Keeping the
logic costs the B0 pipe 34 ps of setup against the layout that was allowed
to rebuild cones, and the B0 top, which may not rebuild its request and
gather logic either, ends far short. B0's timing stays open; closing it
within the frozen logic needs placement and tree work on the shorter
pipe that this session did not reach.

5. The B0 top's whole run top-b0-so1
====================================

.. code-block:: none

   signoff run signoff/ktex_top_b0.toml -j 6 -D variant=b0 -D build=build --record --out build/signoff/ktex_top-b0

.. code-block:: text

   fail setup/func/SS: -0.10612 ns (at least 0), req_data[127] to u_request.word[127]$_DFFE_PP_/D; 384 of 34892 endpoints miss, by 13.73 ns in all
   fail min_period/func/SS: -0.028075 ns (at least 0), u_pipe0/clk_core; 6 of 6 endpoints miss
   fail port_skew/func/SS/clk_core: 0.058217 ns (at most 0.03448), u_request.word[427]$_DFFE_PP_/CLK; 122 of 1052 port registers over
   fail shorts: 1 shorts: VDD to VSS to _0001_ to _0003_ (the database has no metal on M4 at 2.580 159.270 um)
   fail rule/M4.W.3: 12481 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (34.91, 158.76) ...
   fail drop/VSS: 1.6407 % (at most 1.5), 11.5 mV at hold15902 (5.373, 164.7)
   SIGNOFF FAIL ktex_top-b0 (not signed off): 23 passed; failed: ir, drc, lvs, clocks, electrical, levels; open: slack

The short and the DRC faults have one cause. The merged GDS holds a single
cell VIA_VIA45_1_2_58_58 for two different vias: the top's own supply via
from M4 to M5 (M4 104 x 24 nm) and the B0 pipe's via onto its SRAMs' M4
pins (M4 132 x 96 nm), which the SRAMs' new places gave the B0 pipe. The
top's vias were streamed with the pipe's tall landing, which touches the
wires beside them. The faults lie at the top's M5 supply straps (x = 29.6
and 35.0 um and on, every 5.4 um). The A0 pipe has no cell of that name,
and the A0 top's LVS passes. A fix keeps the pipe's cells under names of
their own in the merge; it was not made in this session.

The frozen check passes at the top too, and the die is 165,290 um2
against B0's 165,295.

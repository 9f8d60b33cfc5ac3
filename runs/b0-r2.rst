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

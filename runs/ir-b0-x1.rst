.. ===========================================================================
.. ir-b0-x1.rst : cause of the B0 stack's drop at the view SRAMs
.. ===========================================================================

===============================================================
Run ir-b0-x1: the B0 stack's static drop at the view SRAMs
===============================================================

1. Run
======

The project's static IR check ran on the B0 pipe of commit 57446da (the
layout that run pipe-b0-so5 judges) and the B0 top of run top-b0-x4, into
a folder of its own:

.. code-block:: none

   make ir VARIANT=b0 IR_FOLDER=<scratch folder>

.. code-block:: text

   stack, worst copy u_pipe5         4.789% on VDD (limit 3%)
   pipe fed by the top, north row    26.90 mV on VDD (4.269%)
   pipe fed by the top, south row    13.32 mV on VDD

2. Cause
========

The grid step removes supply vias that stand only partly on an SRAM's M4
bar (the clipped vias, runs/pipe-a0-so8.rst). In B0 the VDD straps of M5
cross the high view SRAM's bars only at their ends: the bars are 5.984 um
long, the straps repeat every 2.976 um, and in B0 they sit 2.700 um into
the bar's pitch, where every bar lies under two whole straps of each net
only for an offset of 0.608 to 2.6 um (A0: 2.188 um). The removal then
left each VDD bar of u_view_table.u_high_ram.u_ram one via, all 14 on the
strap at x = 35.796 um, where A0 and the B0 low view SRAM keep 28 vias on
two straps.

The current of that SRAM then flows along one strap. In the north row,
mirrored, the top's last VDD feed stands at local y = 120.6 to 122.0 um
while the bars reach 129.94 um, since the top's M8 pattern starts 7.88 um
above each pipe's south edge in die coordinates and the strap that would
stand 2.38 um above that edge is not built. The south row is fed to
124.6 um.

3. What a rebuilt grid would give
=================================

Each case rebuilt the pipe's grid with the unchanged grid scripts on a
copy of the routed pipe, with the signal routing left as it was, and ran
the same IR steps. The control case gave the figures above exactly. The
feed cases edit the top's feed points only, not a real top grid.

=========================================== ============ ============ ==========
Case                                        South, mV    North, mV    Stack
=========================================== ============ ============ ==========
As built                                    13.32        26.90        4.789%
Removed vias put back                       8.08         15.00        not run
View pair 1.096 um east, on the strap pitch 6.68         13.30        2.630%
The same, pair 6.48 um lower                6.68         6.03         not run
The same, VDD fed at the north port edge    not run      6.03         not run
=========================================== ============ ============ ==========

Putting the removed vias back gives the 2.381% of the build before the
removal, which confirms the removal as the step from 2.381% to 4.269%.

4. What it decided
==================

Nothing was changed in this session: the B0 pipe had just closed its
timing on its present placement (run pipe-b0-so5), and a move of the view
SRAMs needs a new layout of both B0 levels and their sign-off. The fix for
the next B0 layout is to place the view pair on the strap pitch (macros.tcl)
and to feed the north pipes' port edge, either by an M8 VDD strap of the
top at each pipe's south edge in die coordinates or by a lower view pair,
whose timing was not checked. The grid step should also stop where an
SRAM bar keeps fewer than two whole vias of its net. No layout, routing,
DRC or timing was run for any case.

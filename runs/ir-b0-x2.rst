.. ===========================================================================
.. ir-b0-x2.rst : the B0 view pair on the strap pitch, built and withdrawn
.. ===========================================================================

===================================================================
Run ir-b0-x2: the B0 view SRAM pair on the M5 strap pitch
===================================================================

1. Cause and fix
================

Run ir-b0-x1 traced the B0 stack's 4.789% drop to the high view SRAM,
whose VDD bars each kept one via after the grid step removes the vias that
stand only partly on an SRAM bar. Commit 5b9cbc9 put the fix into the
flow:

- The pipe's M5 strap plan moved into a file of its own, read by the grid
  and by the SRAM placement.
- The view pair moves by the least 4 nm step that leaves every supply bar
  of both SRAMs two whole straps of its net with 0.1 um to spare: B0 moved
  0.200 um east, A0 did not move.
- A new last step of the grid stage stops the flow where an SRAM supply
  bar keeps fewer than two vias of its net.

The check was run alone on the floorplans of both revisions before the
move, and on the moved B0 floorplan in the flow:

.. code-block:: text

   A0, commit ec23101:      sram_bar_vias: each of 762 SRAM supply bars keeps at least two vias
   B0, commit ec23101:      sram_bar_vias: u_view_table.u_high_ram.u_ram VDD bar at y 119.952 um keeps 1 vias
                            ... (14 lines)
                            Error: sram_bar_vias: 14 of 762 SRAM supply bars keep fewer than two vias
   B0, moved (commit 5b9cbc9): sram_bar_vias: each of 762 SRAM supply bars keeps at least two vias

The A0 pipe built again at commit 5b9cbc9 byte for byte as before
(its 6_final.def hashes equal to the record of commit ec23101).

2. The moved B0 pipe
====================

- Routing left the view SRAMs' inputs 23 ps short of setup; the pipe's
  ECO sized their clock branches to -1.2 and +0.5 ps. Sign-off's slack
  check then read setup -10.5 ps at the high SRAM's clock gate enable and
  hold -2.4 ps at four of the low SRAM's write data inputs at the fast
  corner (run pipe-b0-s8a).
- Commit 622c0df ran the routing stage's repair once more after the
  sizing: setup +1.4 ps, hold +4.6 ps (run pipe-b0-s8b).
- Whole run pipe-b0-so8 at commit 9767c2a: SIGNOFF PASS with 29 checks,
  setup +1.4 ps, hold +4.6 ps, frozen and IR (pipe alone) among them.

3. The stack
============

``make ir VARIANT=b0`` on the moved pipe and the B0 top built on its views
(run top-b0-r10, whose timing failed; see below):

.. code-block:: text

   level net    drop_mv  drop_%  limit  worst
   pipe  VDD     14.857   2.358   1.50  u_view_table.u_high_ram.u_ram in u_pipe4's frame at (36.08, 124.94)
   top   VDD      9.681   1.537   1.50  PHY_EDGE_ROW_4_2_Left_497 at (130.73, 21.87)
   top   VSS      9.967   1.582   1.50  clkbuf_0_u_request__0994_ at (68.63, 162.54)
   u_pipe4  VDD     14.857     3.371    18.228   2.893
   Stack limit     3.00%
   FAIL

The stack came to 2.893% (limit 3%), against 4.789% in run checks-b0-3;
the check still fails on the shares of each level (the north pipes fed
by the top at 2.358%, the top alone at 1.537% and 1.582%).

4. Why it was withdrawn
=======================

The moved pipe's timing views differ from those of pipe-b0-so7: the
request inputs ask 30.4 ps more setup on average (up to 65.5 ps) and
25.5 ps less hold, and the result outputs come 40.3 ps earlier. The B0
top built on them (run top-b0-r10, commit 9767c2a) missed setup by
65.5 ps at 373 ends in the request unit after routing, with 3,225 pins at
a limit, and its ECO could not recover it (-480.8 ps). Commit 170a326
returned the pipe's grid and ECO to commit ec23101, taking the new views
for the cause.

Run top-b0-r10 also carried the new blockage of the top row under the
notch, made at the floorplan, so it could not tell the two causes apart.
Run top-b0-r11 built the top with that blockage on the pipe of
pipe-b0-so7: the repair after its tree left 50 ends short (worst
-80.1 ps) where run top-b0-r12, the same pipe without the floorplan's
blockage, left 4; it was stopped during routing. The blockage then moved
to after the tree (commit 5477c3a), and the top closed on the old pipe
(run top-b0-so6).

Run top-b0-x11 (commit a33b26d with the pipe files of commit 622c0df in
the working tree, not committed) then built the moved pipe again, which
came out with the ECO figures of pipe-b0-so8, and the B0 top on it with
the blockage after the tree. Its global routes overflowed 54,572 times
before their repair passes, against 14,662 on the old pipe, and 17 ends
missed setup at global routing (worst -63.2 ps), against 1 on the old
pipe; it was stopped there. So the moved pipe costs the top its closure, apart
from the floorplan's blockage, which costs it too. The
bar check left the flow with the move, since on the old place it stops
the B0 grid. The build folders went back to the layouts of run
top-b0-so6 afterwards, from a copy, and every stage read its inputs as
unchanged.

5. Not done
===========

No layout of the B0 top on the moved pipe was judged by sign-off. The
drop of the moved pipe under a B0 top that closes timing was not
measured. Why the moved pipe's views crowd the top's global routes was
not traced.

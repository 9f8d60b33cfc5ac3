.. ===========================================================================
.. top-chk1.rst : the floorplan check on a moved partition
.. ===========================================================================

=================================================
Run top-a0-chk1: floorplan check on a bad layout
=================================================

1. Purpose
==========

This run showed that the floorplan check fails on a layout that breaks the
floorplan.

2. What was run
===============

A copy of the placed A0 DEF had ``u_pipe2`` moved 4.32 um east, which keeps
it on the placement grid but narrows one channel and widens the other.

.. code-block:: none

   python3 scripts/check_floorplan.py \
     build/ktex_top/a0/check_fail/pipe2_moved.def \
     --revision A0 --pipe-lef build/ktex_top/standin/A0/ktex_pipe.lef \
     --pins build/ktex_top/a0/orfs/results/asap7/ktex_top/base/pins.tsv \
     --other-pins build/ktex_top/b0/orfs/results/asap7/ktex_top/base/pins.tsv

3. Results
==========

The check exited with 1 and listed 8 misses. They are listed below.

=============== ==========================================================
Check           Miss
=============== ==========================================================
partitions      u_pipe2 at (289.872, 2.160), planned (285.552, 2.160)
channel         15.984 um between partitions, at most 12
keep-out        3,360 cells overlap u_pipe2
keep-out        2,816 top cells outside the spine and channels
keep-out        Top supply wires on M1, M2, M3 and M5 cross a partition,
                in four lines
=============== ==========================================================

The same check on the unchanged A0 and B0 DEFs exits with 0.

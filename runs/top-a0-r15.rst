.. ===========================================================================
.. top-a0-r15.rst : A0 top GDS with only the pipe's vias renamed, run r15
.. ===========================================================================

==================================================================
Run top-a0-r15: the A0 top's GDS with only the pipe's vias renamed
==================================================================

1. Cause
========

Runs top-a0-so4 and so5 read ten ACTIVE.LUP.1 markers (a transistor's
active area more than 30 um from a substrate contact) in five of the 359
windows that the deck drew, all inside pipes, at the same places in both
runs. Run top-a0-so3 had none. Window 261 of run so4 held the pipe's
front-end layers only within its own box (x = 314 to 327 um) and a single
substrate contact, a sliver at x = 281.8 um, while the pipe's tap columns
stand at x = 308.1 and 333.1 um:

.. code-block:: text

   window261 active (281.818,108.972;326.708,120.123)
   substrate contacts 1 [(281.818,114.372;281.834,114.453)]
   near x = 308.1 um: active 0, pselect 0, nwell 0

Between runs so3 and so4 the merge copy of the pipe's GDS
(scripts/gds_prefix.py) had given every cell of the pipe, its standard
cells included, the pipe's name as a prefix. The two latch-up rules, run on
a 40 x 35 um clip of the whole layout at that place, reported nothing.

2. Fix
======

Only the pipe's via cells (VIA_*) take the prefix (commit 6287947). They
alone met the top's cells of the same name with other shapes; the standard
cells keep the kit's names. The A0 top's finish stage was run again on the
same routed database (make finish-top VARIANT=a0), and the sign-off command
ran its DRC and LVS checks alone on the new GDS.

.. code-block:: none

   signoff run signoff/ktex_top.toml -j 5 -D variant=a0 -D build=build --only drc,lvs --out build/signoff/top-a0-r15-drc

3. Results
==========

.. code-block:: text

   gds_prefix: 10 of 251 cells renamed in build/ktex_top/a0/ktex_pipe_merge.gds
   PASS  lvs          7 of 7 items passed, 485 s
   FAIL  drc          3 of 4 items passed, 2943 s
           fail pending/*: nothing fails under the pending row ktex_top:drc: remove the row

=============================== ============ ============ ============
Figure, sign-off command        top-a0-so3   top-a0-so5   top-a0-r15
=============================== ============ ============ ============
M4.W.3 and M4.S.2               104          0            0
ACTIVE.LUP.1                    0            10           0
LVS                             passes       passes       passes
=============================== ============ ============ ============

The deck finds no fault in the A0 top's GDS, so the row ktex_top:drc is
gone. The DRC still covers the fifth of the windows that the command draws.
The layout of run r15 is that of run so5 with the GDS merged again, so
every other check of run so5 stands for it; no whole run was made on it.

.. ===========================================================================
.. pipe-a0-drc-seed2.rst : a second draw of the A0 pipe's DRC windows
.. ===========================================================================

=====================================================
Run pipe-a0-drc-seed2: a second draw of DRC windows
=====================================================

The top's whole run top-a0-so3 found 88 M4.W.3 and 16 M4.S.2 faults inside
the pipes' geometry, at 83 places in a pipe's own frame (x = 74.46 and
94.84 um, where an M5 supply strap crosses the west end of a texel SRAM's
M4 supply pin). The pipe's own whole run pipe-a0-so7 passed DRC on 42 of
its 208 windows of 10 um.

.. code-block:: none

   signoff run signoff/ktex_pipe.toml -j 8 -D variant=a0 -D build=build --only drc --seed 2 --out build/signoff/pipe-a0-drc-seed2

.. code-block:: text

   PASS  drc          3 of 3 items passed, 239 s
         note: the deck ran on 42 of the die's 208 windows; --seed draws others

The M4 extent of each drawn window was read from its GDS: none of the 42
windows of either draw (so7 and seed 2) covers any of the 83 places. The
pipe's pass therefore says nothing about them, and the faults belong to
the pipe's layout as much as to the top's. They stay under ktex_top:drc,
since a pending row of the pipe would have nothing failing under it.

.. ===========================================================================
.. pipe-a0-so8.rst : A0 pipe without the clipped supply vias, run so8
.. ===========================================================================

==============================================================
Run pipe-a0-so8: the A0 pipe without the clipped supply vias
==============================================================

1. Cause
========

The top's whole runs top-a0-so2 and so3 read 88 faults of M4.W.3 and 16 of
M4.S.2 inside the pipes, at places where one of the pipe's M5 supply straps
crosses the end of a texel SRAM's M4 supply bar. Moving the SRAMs onto a
4 nm grid (run pipe-a0-so7) did not remove them, so the first explanation,
a landing trimmed by 1 nm, was wrong.

The pipe's routed DEF shows the cause. The grid connects each strap to
each bar with a via array sized to their overlap. Over the middle of a bar
the overlap is the strap's whole width, and the grid uses VIA45_1_7_58_58,
whose M4 landing is 394 x 24 nm and lies inside the bar. Where a strap
crosses a bar's end, the overlap is cut short, and the grid uses the
narrower VIA45_1_3_58_58 or VIA45_1_4_58_58, whose M4 landings are
204 x 96 nm and 224 x 96 nm:

.. code-block:: text

   - VIA45_1_7_58_58 + RECT M4 ( -197 -12 ) ( 197 12 ) + RECT M5 ( -204 -23 ) ( 204 23 ) ...
   - VIA45_1_4_58_58 + RECT M4 ( -112 -48 ) ( 112 48 ) + RECT M5 ( -112 -23 ) ( 112 23 ) ...
   - VIA45_1_3_58_58 + RECT M4 ( -102 -48 ) ( 102 48 ) + RECT M5 ( -102 -23 ) ( 102 23 ) ...
     18246 VIA45_1_7_58_58, 44 VIA45_1_3_58_58, 44 VIA45_1_4_58_58

The bars begin 48 nm inside the macro, so a strap that crosses a bar's end
also crosses the macro's edge, and the 96 nm landing stands partly outside
the macro. Where two banks abut (x = 74.416 um in the pipe), the strap at
x = 74.28 to 74.688 um covers the end of both banks' bars. The top's
markers lie exactly there, at x = 74.464 and 74.688 um from each pipe's
origin, and at 94.836 um, the west end of the next bank.

2. Fix
======

flow/ktex_pipe/sram_pin_access.tcl, which runs after the grid, removes
every M4 to M5 supply via over an SRAM whose width is less than a strap's
0.408 um. The grid's log reads:

.. code-block:: text

   sram_pin_access: 88 supply vias removed at the ends of SRAM supply bars

Each bar keeps at least two full vias of its own net, since the straps of
one net repeat every 2.976 um along a bar of 8.264 um.

.. code-block:: none

   make views-pipe VARIANT=a0
   signoff run signoff/ktex_pipe.toml -j 6 -D variant=a0 -D build=build --out build/signoff/ktex_pipe-a0 --record   (run pipe-a0-so8)

3. Results
==========

.. code-block:: text

   SIGNOFF PASS ktex_pipe-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1243 s
   PASS  ir           2 of 2 items passed, 1201 s

===================================== ============== ==============
Figure, sign-off command              pipe-a0-so7    pipe-a0-so8
===================================== ============== ==============
Setup, slow corner                    +3.5 ps        +3.5 ps
Hold, worst corner                    +7.7 ps        +7.7 ps
Power                                 82.7 mW        82.7 mW
Wire length                           350,070 um     350,070 um
Verdict                               SIGNOFF PASS   SIGNOFF PASS
===================================== ============== ==============

The routing and timing did not move, since the removed vias lie under the
straps, where no signal runs. The pipe's own DRC draws a fifth of its
windows and did not cover these places in either run, so the proof that
the faults are gone is the top's run, which holds these places in each of its six pipes
(run top-a0-so4).

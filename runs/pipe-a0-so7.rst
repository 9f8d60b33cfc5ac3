.. ===========================================================================
.. pipe-a0-so7.rst : A0 pipe with its SRAMs on a 4 nm grid, runs so6 and so7
.. ===========================================================================

=================================================================
Runs pipe-a0-so6 and so7: the A0 pipe with its SRAMs on a 4 nm grid
=================================================================

1. Cause
========

The top's whole run top-a0-so2 read 88 faults of M4.W.3 (an M4 shape's
height an even multiple of its minimum width) and 16 of M4.S.2 (M4
spacing, 40 nm) inside the pipes. All lay at the grid's vias from the
pipe's M5 supply straps onto the M4 supply pins of texel SRAMs, where a
strap crosses a pin's end. The SRAMs stood at odd nanometres (8.587 um,
16.947 um, ...), so each pin began on an odd nanometre. The grid centres its
vias on the 1 nm grid and trims an odd-width landing by 1 nm, so the landing
ended 1 nm short of the pin's end. The deck then read the landing's own
96 nm height, and its 25 nm gap to a signal pin beside it. The pipe's own
runs had not shown them, since the deck runs on a fifth of the windows.

2. Fix
======

flow/ktex_pipe/macros.tcl puts each SRAM's left edge on a 4 nm grid
(8.588 um, 16.948 um, ...). The pipe was built again from its floorplan
(make views-pipe VARIANT=a0).

.. code-block:: none

   make views-pipe VARIANT=a0
   make signoff-pipe VARIANT=a0                                   (run pipe-a0-so6)
   signoff run signoff/ktex_pipe.toml -D variant=a0 --only routing --record --out build/signoff/pipe-a0-record2
   make signoff-pipe VARIANT=a0                                   (run pipe-a0-so7)

3. Results
==========

Run pipe-a0-so6 passed 28 checks and failed record alone: the wire length
had moved by 3% (350,070 um against 360,840 um). The figure was recorded
again, and run pipe-a0-so7 on the same layout ends:

.. code-block:: text

   SIGNOFF PASS ktex_pipe-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1245 s        (run so6; so7 alike)

===================================== ============== ==============
Figure, sign-off command              pipe-a0-so5    pipe-a0-so7
===================================== ============== ==============
Setup, slow corner                    +11.9 ps       +3.5 ps
Hold, worst corner                    +4.2 ps        +7.7 ps
Power                                 83.1 mW        82.7 mW
Wire length                           360,840 um     350,070 um
Verdict                               SIGNOFF PASS   SIGNOFF PASS
===================================== ============== ==============

Setup lost 8.4 ps to the new placement, against the 10 ps margin that the
flow keeps. The deck of the pipe's own run still covers only a fifth of its
windows; the top's run covers others of the pipe's area in its copies.

4. Not checked
==============

The own checks (flat timing, IR stack, scan shift, reset) did not run on
this pipe alone; they run with the top's next layout.

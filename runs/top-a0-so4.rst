.. ===========================================================================
.. top-a0-so4.rst : A0 top with the pipe's clipped vias gone, run so4
.. ===========================================================================

=========================================================================
Run top-a0-so4: the A0 top with the pipe's clipped vias gone and the first
ready-decision ECO
=========================================================================

1. Changes
==========

The layout of this run was built by commit 5464e99 from the pipe of run
pipe-a0-so8 (make finish-top VARIANT=a0). Against run top-a0-so3 it has
three changes:

- The pipe's supply vias at the ends of its SRAM supply bars are gone
  (runs/pipe-a0-so8.rst).
- The pipe's GDS enters the top's merge as a copy whose cells carry the
  pipe's name (scripts/gds_prefix.py), so that no generated via of the
  pipe shares a cell name with the top's.
- The ECO moves the ready decision to its header pins. In run so3 the
  placer had put u_request.req_ready and word_ready at (139.8, 217.9) um,
  140 um east and 64 um north of their header pins, and the header's wire
  crossed that distance on two repeaters. The ECO moves both registers and
  the gates after the longest hop of their worst paths (60.8 um) to the
  cell before it, removes the repeaters, and puts each register on a clock
  net near the mean arrival. Partition outputs on slow edges get a buffer,
  and scan inputs within 10 ps of hold a buffer at the pin.

.. code-block:: text

   eco_hold_trim: u_request.req_ready$_DFF_P_ misses setup by -85.4 ps after a hop of 60.8 um
   eco_hold_trim: 7 cells of the ready decision move to its pins
   eco_hold_trim: 80 hold buffers out, 2 clock buffers in, 0 drivers sized up, 7 cells moved,
                  4 partition outputs buffered, 252 scan inputs buffered

2. Results
==========

.. code-block:: text

   SIGNOFF FAIL ktex_top-a0 (not signed off): 25 passed; failed: clocks, electrical; open: drc, slack
   setup/func/SS -0.037079 ns, u_request.credit_level[10]$_DFFE_PP_/QN to u_request.req_ready$_DFF_P_/D; 10 of 34892 endpoints miss
   hold/func/SS -0.004664 ns, req_data[443] to u_request.word_ready$_DFF_P_/D; 1 of 34898 endpoints miss
   slew/func/TT 66.083 ps (at most 60), u_request.word_ready$_DFF_P_/CLK; 1 of 16026 pins over
   pending/* nothing fails under the pending row ktex_top:electrical: remove the row
   rule/ACTIVE.LUP.1 10 of 'Maximum distance, to prevent latch-up, ...' at (320.76, 114.48) in ktex_top ...

================================ ================== ==================
Figure, sign-off command         top-a0-so3         top-a0-so4
================================ ================== ==================
Setup, slow corner               -71.7 ps, 8 ends   -37.1 ps, 10 ends
Setup TNS                        -179 ps            -137 ps
Hold, worst corner               -11.7 ps, 2 ends   -4.7 ps, 1 end
Pins over the slew limit         4                  0
Clock-pin slew, typical          42.0 ps            66.1 ps, 1 pin
M4.W.3 and M4.S.2 in the pipes   104                0
ACTIVE.LUP.1                     0                  10
IR drop, worse rail              1.23%              1.23%
================================ ================== ==================

The M4 faults inside the pipes are gone, as are the slew faults and the
scan inputs' hold misses. The ready decision's port paths pass; its worst
path now comes from the credit registers, which the move put 100 um
away, through a BUFx2 hold buffer that drives the whole distance. The
moved word_ready register sits 60 um from the driver of its new clock net,
and that branch gives its clock pin 66.1 ps of slew.

3. The latch-up markers
=======================

The ten ACTIVE.LUP.1 markers lie in five of the 359 windows that the deck
drew, all inside pipes. The rule asks for a substrate contact within 30 um
of every transistor's active area. Window 261 holds front-end shapes only
from x = 314 to 327 um (with a sliver at 281.8 um), and its single
substrate contact is that sliver, while the pipe's tap columns stand at
x = 308.1 and 333.1 um, outside the window. On the whole layout the same
place is 6 um from a tap column. The two rules run on a 40 x 35 um clip of
the pipe's own GDS there, and of the top's merged GDS of the next build,
report no marker. The markers come from the window's cut, not from the
layout (see signoff/pending, ktex_top:drc).

4. Next
=======

The next build judges hold buffers in one session for each corner, as
sign-off does, keeps hold buffers that feed the moved gates and sizes them
up, and picks the moved registers' clock net within 40 um, with its driver
nearest (run top-a0-so5).

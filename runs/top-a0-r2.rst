.. ===========================================================================
.. top-a0-r2.rst : A0 top routed with timing repair and both corners
.. ===========================================================================

=======================================================
Run top-a0-r2: A0 top with repair, both corners, notch
=======================================================

1. Starting point
=================

The top of run top-a0-r1 routed with no router fault, but it skipped all
repair on the global routes. A sign-off run of its timing, routing and
electrical checks (``--only``) showed the misses below.

.. code-block:: text

   setup/func/SS: -0.153 ns, u_gather.return_data[545] to u_gather.g_queue[5]...lane_data[1]; 458 endpoints
   hold/func/FF:  -0.020 ns, u_gather.g_queue[2]...entries[0][22] to ...entries[17][30]/SI; 394 endpoints
   slew/func/SS:  92 pins over; worst u_pipe3/scan_mode 1.408 ns (at most 0.32)
   rules/Metal_Spacing/M4: 44, rules/Metal_Spacing/M5: 27, wires at the notch's edges

2. Causes and fixes
===================

The worst setup path started at an SDFHx1 that drove 36 fF of spine wire
with a 0.58 ns edge. Layout had every scan flip-flop size barred, so repair
could not size it. The top now may size its SDFH flip-flops.

The top's flow loaded only the slow corner, so nothing repaired hold at the
fast one. The top now repairs at both corners, each with the pipe's view of
that corner.

scan_mode was held low by case analysis in the flow, as the sign-off modes
hold it, so it got no buffer at all and reached the six pipes with a 1.4 ns
edge. The flow now times it like scan_en, with the shift budget.

Repair of setup and hold alone on the global routes, in a hook that skips
the stock repair of slew and load, first failed global routing again.

.. code-block:: text

   [WARNING GRT-1285] 1361 nets must cross the edge of the area from (282.1, 152.8)
   to (311.2, 165.3) um, but at these settings the router counts 1180 tracks across it

That area is the spine at the inside corner of the L, which every net out
of the spine's east end must cross. M6 and M7 carry only the top's buses,
so the global router now keeps 5% of their tracks back instead of 25%.

Sign-off reads the polygon die as a blockage outside the die, so it
measured wires that ended near the notch's edges against it, where the
router had seen the blockage set back. The blockage on M4 and M5 now leaves
a window in front of each notch pin only, a line-end keep-out wider than
the pin, and reaches 0.072 um into the die between pins. The notch pins
moved to every third track, so that a blockage still stands between two
windows. The notch pins' order and edges are unchanged.

3. Results
==========

Slack and electrical figures are sign-off's (``--only``) on the routed A0
top, and the router's faults its own count. The pipe's routed views were
those of the same session.

================================== ============== ==============
Figure                             top-a0-r1      top-a0-r2
================================== ============== ==============
Worst setup slack, func, SS        -153 ps        -25 ps
Setup endpoints missing            458            24
Worst hold slack, func, FF         -20 ps         -1.7 ps
Hold endpoints missing, FF         394            2
Slew pins over the limit, SS       92             34
Ports without a buffer             6              3
Sign-off routing faults            71             3
Router faults after the last round 0              4
================================== ============== ==============

The remaining routing faults are wires of two spine nets that end 30 nm
from the notch's west edge between miss pins, and the last four router
faults sit at the first and last pin of each notch edge.

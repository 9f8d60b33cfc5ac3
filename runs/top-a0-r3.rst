.. ===========================================================================
.. top-a0-r3.rst : tree repair, scan exception and the spine's west end
.. ===========================================================================

=====================================================
Run top-a0-r3: tree repair and the spine's west end
=====================================================

1. Setup
========

The A0 top was built again from synthesis to routing with three changes
against run top-a0-so1: ``scan_in`` false for setup in functional mode (and
bounded by the shift budget in the flow's constraints), a repair of the
built tree to 45 ps of slew and 30 ps of skew after clock tree synthesis,
and the same repair on extracted wires ahead of the routed timing repair.
The pipe's views were those of run pipe-a0-r1.

2. The tree before routing
==========================

Each variant of the tree was built from the same placement in a scratch
folder and read on the placement's estimates, after the post-tree repair.
The tree builder warned that it could not keep the slew aim ("built for 1.6
times these"), and left the request unit's and the gather's gated branches
on BUFx2 and BUFx3 cells driving 17 registers each. Bounding skew, slew or
cloning the gates in the builder itself only made the tree later.

=================================== =========== =========== ===========
Tree, slow corner, estimates        Clock slew  Pins over   Request
                                    worst (ps)  60 ps       registers
                                                            less mean
=================================== =========== =========== ===========
Builder as before                   88.8        2,808       +4.1 ps
Builder, skew 30 ps, gates copied   89.3        1,963       +10.7 ps
Builder, then the tree repair       62.1        16          +4.4 ps
Run top-a0-r3 (repair in the flow)  52.7        0           +1.6 ps
=================================== =========== =========== ===========

3. Routing
==========

Routing undid most of that. The repair on extracted wires read the routed
tree as below and undid its only round, since rerouting it left 42 faults.

.. code-block:: text

   [INFO CTS-0903] Routed: skew of clk_core 214.6 ps, slew 132.9 ps, setup slack -128.9 ps,
   hold slack -21.9 ps, 200 pins over a limit
   [WARNING DRT-9910] 57 violations are left after 23 rounds; this call does not close the route.
   [ERROR RCX-0577] 50 faults of the layout; no parasitics are kept.

The router's faults all lie at the spine's west end, at x = 40 to 50 um and
y = 153 to 155 um, among the request unit's nets. The nine clock nets over
60 ps of slew are all there too. The worst, a leaf of the request unit's
gated branch, carries 8 registers on 86 um of wire (134.5 ps). The density
of the top's cells in the spine at placement, in bins 10 um wide, reached
0.76 to 0.85 at x = 10 to 30 um and 0.87 at x = 70 to 80 um, against a mean
of about 0.55. Hold repair on the global routes then added 253 buffers
there, and left 1,209 request-register ends short by up to 68 ps (RSZ-9481:
"The rows are packed where 109 fixes of hold want their cells").

4. Views of the pipe
====================

A probe of the flat netlist on the A0 layouts showed each pipe's registers
345 ps behind its clock pin on average, where the pipe's view file gave
251 ps. The views stage extracted the pipe but never read the result into
the timer, so every arc and the latency had no wires. The same pipe with
its extraction read back gives 328 ps with an ideal edge at the clock pin,
and 345 ps with a 50 ps edge. This is the abstraction's optimism behind the
flat timing's -114 ps from pipe to top: the top balanced its tree to the
pipes some 80 ps short.

5. Fixes for the next run
=========================

- The views stage writes the extraction to SPEF and reads it back.
- The top's placement density target falls from 0.80 to 0.62.
- The power grids of both levels are redesigned (Floorplan, section 5.9).

6. Not checked
==============

The finish stage failed at extraction, so this layout had no sign-off run
and none of the project's own checks. The figures of sections 3 and 4 are
the flow's own and those of probes in scratch folders.

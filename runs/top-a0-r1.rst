.. ===========================================================================
.. top-a0-r1.rst : first clock tree and routing of the A0 top level
.. ===========================================================================

=================================================
Run top-a0-r1: first clock tree and routing, A0 top
=================================================

1. Setup
========

The top was placed on the abstract and timing views of the routed A0 pipe
of run pipe-a0-r1, with ``make place-top`` to ``make finish-top``. The clock
tree used the pipe's hooks, and the stock flow repaired timing on the
global routes.

2. Repair on the global routes
==============================

The first global route ended with 3,901 tracks over the adjusted capacity,
all within the free tracks, most of them in the spine between x = 280 and
360 um. Repair then buffered almost every net of the top.

.. code-block:: text

   [INFO RSZ-9914] 55475 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0037] Found 9329 long wires.
   [INFO RSZ-9972] Found 12042 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 64826 buffers in 57350 nets.
   [ERROR GRT-0232] Routing congestion too high.

The 64,826 buffers went into a spine that holds the top's 38,000 cells, and
the incremental route could not fit them. No slew, load or timing limit
asked for most of them. The top now skips the repair on the global routes
(``SKIP_INCREMENTAL_REPAIR``), so timing is repaired once after the tree and
then read on the routed database.

3. Pins on the notch
====================

The next route converged inside the die but kept 1,232 faults, all at the
miss pins (M4) and fill pins (M5) on the notch's edges, against the
blockage that closes the notch.

.. code-block:: text

   Violations left: 516 Lef58SpacingEndOfLine on M5, 516 Short on M5,
   100 Lef58SpacingEndOfLine on M4, 100 Short on M4.

The router counts a blockage that meets a pin's end as metal. The notch was
blocked twice on every layer, by the floorplan of the polygon die and by
the project's own hook. On M4 and M5 both blockages now give way to one that
stands 0.144 um back from the notch's edges
(``flow/ktex_top/floorplan.tcl``). Setting back only the hook's blockage
halved the count (616), which showed the second source.

================================= =========== =========== ===========
Figure                            Repair on   Repair off  Notch set
                                  routes                  back
================================= =========== =========== ===========
Buffers added on global routes    64,826      0           0
Global route                      GRT-0232    passes      passes
Router faults after the last round -          1,232       0
================================= =========== =========== ===========

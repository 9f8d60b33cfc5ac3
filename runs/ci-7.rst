.. ===========================================================================
.. ci-7.rst : CI entry point in a fresh clone, both levels to routing
.. ===========================================================================

=============================================================
Run ci-7: CI in a fresh clone, both levels routed in A0 and B0
=============================================================

``.ci/run`` ran in a fresh clone of commit 4c22f94 with an empty ``build/``
and HOME. It passed all 33 steps in 5,696 s, far over the 30 minutes that
CI aims at. The two routed-gate steps of the top took 1,685 s (A0) and
1,127 s (B0) of that, since they build the top's clock tree, routing and
its timing repair on the routed layout.

.. code-block:: text

   ci: mutants-top      pass   597 s
   ci: check-routed-top/a0 pass  1685 s
   ci: slack-top/a0     pass   321 s
   ci: check-routed-top/b0 pass  1127 s
   ci: slack-top/b0     pass   257 s
   ci: 5696 s in all
   33 passed, 0 failed

The sign-off timing steps pass where the pending list holds slack open,
which it does for the top. They gave the figures below, the A0 ones equal
to the run made in the working build (top-a0-so1), so the layout rebuilds
the same from the committed files.

=================== ============ ============ =====================
Level and variant   Setup slack  Hold slack   Verdict of the step
=================== ============ ============ =====================
Pipe A0             +7.2 ps      +6.6 ps      PASS
Pipe B0             +2.4 ps      +0.9 ps      PASS
Top A0              -128.4 ps    -86.0 ps     OPEN, listed
Top B0              -17.7 ps     -82.8 ps     OPEN, listed
=================== ============ ============ =====================

The routed gate found no unrouted net, unconnected supply pin or illegal
place at any level. It found no router fault in either pipe and four in
each top, at the notch's end pins, which the pending list holds open under
ktex_top_router_faults. Every final netlist was proved equal to the RTL.

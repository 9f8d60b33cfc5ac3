.. ===========================================================================
.. ci-9.rst : CI in a fresh clone, with B0 keeping its frozen logic
.. ===========================================================================

==========================================================
Run ci-9: CI in a fresh clone of commit 25e227e
==========================================================

``.ci/run`` ran in a fresh clone of commit 25e227e with an empty
``build/`` and an empty HOME, while the B0 top's whole run went on beside
it. All 30 steps passed in 2,147 s (35 min 47 s).

.. code-block:: text

   ci: early-top/b0           pass   140 s  build/ci/early-top_b0.log
   ci: 2147 s in all
   30 passed, 0 failed

The B0 pipe's timing step is open on the pending list, not failed
(``ktex_pipe_b0:slack``), as is the A0 top's (``ktex_top:slack``). The
routed A0 top and the routed B0 pipe of the clone hash equal to those of
the working build, whose stages ran on the same inputs:

.. code-block:: text

   92d25c73cd875160  build/ktex_pipe/b0/6_final.def   (clone and working build)
   cb8eaa0a47974332  build/ktex_top/a0/6_final.def    (clone and working build)

Not run in CI, and listed in ``make signoff``: B0's top routing, its routed
gate, timing and final proof.

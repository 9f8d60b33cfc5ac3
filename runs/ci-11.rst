.. ===========================================================================
.. ci-11.rst : CI in a fresh clone with the B0 pipe's ECO stage
.. ===========================================================================

====================================================
Run ci-11: CI in a fresh clone of commit 9e23811
====================================================

``.ci/run`` ran in a fresh clone of commit 9e23811 with an empty ``build/``
and a new, empty HOME, while the A0 top's whole run top-a0-so7 ran beside
it. The B0 pipe's steps now include its ECO stage and its timing step has
no pending row. All 30 steps passed in 2,619 s.

.. code-block:: text

   ci: 62 GB free under build, 20 GB needed
   ci: mutants-top            pass   786 s  build/ci/mutants-top.log
   ci: check-routed-pipe/b0   pass   252 s  build/ci/check-routed-pipe_b0.log
   ci: slack-pipe/b0          pass   250 s  build/ci/slack-pipe_b0.log
   ci: equiv-final-pipe/b0    pass    15 s  build/ci/equiv-final-pipe_b0.log
   ci: early-top/b0           pass   143 s  build/ci/early-top_b0.log
   ci: 2619 s in all
   30 passed, 0 failed

The clone's routed DEF files of the A0 pipe, the A0 top and the B0 pipe
hash equal to those of the working build.

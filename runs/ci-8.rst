.. ===========================================================================
.. ci-8.rst : CI in two lanes, in a fresh clone
.. ===========================================================================

==============================================
Run ci-8: CI in two lanes, in a fresh clone
==============================================

``.ci/run`` ran in a fresh clone of commit d1d2ed9 with an empty
``build/``. The bench's checks and the layout now run in two lanes side by
side, the mutants with 4 jobs, and B0's top is placed and checked early but
routed only in ``make signoff``. All 30 steps passed in 2,270 s, against
5,696 s for 33 steps in run ci-7.

.. code-block:: text

   ci: mutants-top            pass   792 s
   ci: check-routed-top/a0    pass   393 s
   ci: slack-top/a0           pass   264 s
   ci: early-top/b0           pass   139 s
   ci: 2270 s in all
   30 passed, 0 failed

The layout lane took all of the 2,270 s and the bench's lane 932
s. The routed layouts came out as in the working build, whose stages ran on
the same inputs, and the top's timing step is open on the pending list
(setup -13.6 ps on 4 request inputs).

========================================= ============ ============
Figure                                    ci-7         ci-8
========================================= ============ ============
Steps                                     33           30
Time                                      5,696 s      2,270 s
B0 top routed, timed and proved in CI     yes          no, in make signoff
========================================= ============ ============

Not run in CI, and listed in ``make signoff``: B0's top routing, its routed
gate, timing and final proof. The run was made on the host with its other
runs alongside, so its time is an estimate of a quiet machine's.

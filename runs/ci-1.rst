.. ===========================================================================
.. ci-1.rst : the CI sequence timed from an empty build
.. ===========================================================================

===============================================
Runs ci-1 to ci-5: the CI sequence and its time
===============================================

1. What was run
===============

The CI target ran from an empty build folder of its own, with the RTL of
the working tree, eight threads at most for any step and one step at a
time. Other work shared the machine, whose load average lay between 13
and 27.

.. code-block:: none

   make ci BUILD=build/ci_try

2. Results
==========

Each step's result and wall time are listed below. A layout step's time
includes any stage that it had to run again because the RTL had changed
since the step before.

================= ======= ======== ==============================================
Step              Result  Time (s) Content
================= ======= ======== ==============================================
bench-top         pass    47       Lock, design and the bench of the top level
bench-pipe        pass    46       Lock, design and the bench of the pipe
synth-pipe        pass    47       Synthesis of the pipe
synth-top         pass    7        Synthesis of the top level
equiv-pipe        fail    861      No answer within the budget
equiv-top         pass    14       Top netlist proved against the RTL
place-pipe/a0     pass    88       Floorplan, placement and repair of the pipe
views-pipe/a0     pass    10       Abstract and three timing views
early-pipe/a0     pass    130      Early sign-off, 5 of 5 checks pass
place-top/a0      pass    58       Floorplan, placement and repair of the top
check-top/a0      pass    54       Floorplan check, after a new synthesis
early-top/a0      pass    164      Early sign-off, 5 of 5 checks pass
check-top-moved   pass    2        The check fails on the moved pipe, 7 misses
place-pipe/b0     pass    81       As in A0
views-pipe/b0     pass    7        As in A0
early-pipe/b0     pass    118      Early sign-off, 5 of 5 checks pass
place-top/b0      pass    51       As in A0
check-top/b0      pass    4        Floorplan check with the pins against A0's
early-top/b0      pass    154      Early sign-off, 5 of 5 checks pass
Total                     1,943    18 passed, 1 failed
================= ======= ======== ==============================================

The pipe's proof had taken 80 s before on a netlist of the same size.
Run pipe-s3 gives the likely cause, an RTL file saved while its synthesis
ran. Without that step the sequence took about 1,080 s, and with a proof
of normal length it takes about 20 minutes.

Run ci-2 then ran the same target on the shared build, which held only
the earlier stages' outputs, and passed all 19 steps in 938 s. Each stage
whose inputs had changed ran again, so that run also rebuilt both levels
from synthesis on. After the change of run top-a0-pl8 to scan_en's budget,
run ci-3 passed all 19 steps in 895 s on the shared build, with the times
below.

================= ======= ========
Step              Result  Time (s)
================= ======= ========
bench-top         pass    46
bench-pipe        pass    47
synth-pipe        pass    2
synth-top         pass    2
equiv-pipe        pass    17
equiv-top         pass    11
place-pipe/a0     pass    41
views-pipe/a0     pass    9
early-pipe/a0     pass    119
place-top/a0      pass    47
check-top/a0      pass    3
early-top/a0      pass    164
check-top-moved   pass    2
place-pipe/b0     pass    44
views-pipe/b0     pass    10
early-pipe/b0     pass    125
place-top/b0      pass    50
check-top/b0      pass    4
early-top/b0      pass    152
Total                     895
================= ======= ========

Both syntheses had run just before in that build, so they took 2 s each
here. From an empty folder they take about 50 s together, which puts the
whole sequence near 16 minutes. Runs ci-4 and ci-5 followed changes to the
make include and to the scan step and passed all 19 steps in 864 s and
751 s.

3. Decisions
============

* CI runs both revisions, since the whole sequence fits in 30 minutes.
* A stage fails when its inputs change while it runs, so a netlist is
  never proved against RTL that it was not built from.
* The proof's budget is 600 s, so that a proof that cannot end leaves CI
  its time.

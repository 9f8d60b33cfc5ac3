.. ===========================================================================
.. ci-6.rst : CI sequence in a fresh clone with mutants
.. ===========================================================================

==================================================
Run ci-6: the CI entry point in a fresh clone
==================================================

The CI entry point ran in a fresh clone of commit 66a942a, with an empty
build folder, an empty HOME and only the machine's tool variables set, as
``bash .ci/run``. It was the first run with the mutant check in the
sequence. The steps and their wall times are listed below.

================= ======= ========
Step              Result  Time (s)
================= ======= ========
bench-top         pass    34
mutants-top       pass    560
bench-pipe        pass    41
synth-pipe        pass    49
synth-top         pass    6
equiv-pipe        pass    16
equiv-top         pass    9
place-pipe/a0     pass    42
views-pipe/a0     pass    9
early-pipe/a0     pass    113
place-top/a0      pass    46
check-top/a0      pass    3
early-top/a0      pass    141
check-top-moved   pass    2
place-pipe/b0     pass    35
views-pipe/b0     pass    8
early-pipe/b0     pass    111
place-top/b0      pass    44
check-top/b0      pass    4
early-top/b0      pass    159
Total             20 of 20 1,432
================= ======= ========

The mutant check caught 29 of 30 and 18 of 20, with the survivors of run
bench-1. The whole sequence took 24 minutes, within the 30 that CI aims
at. Not checked here: the machine's other load during the run, which
included other builds.

.. ===========================================================================
.. bench-2.rst : mutants after the directed slots case
.. ===========================================================================

==============================================
Run bench-2: mutants after the slots case
==============================================

The sign-off command's mutant check ran again on commit 80143e9, whose
``slots`` run holds a request on a slot behind a held miss and five hits
while the next request misses on the same slot (run bench-1, section 4,
gives the cause). The draw is the same as in run bench-1.

.. code-block:: none

   signoff run signoff/ktex_top.toml -j 8 --only mutants

================================ ============= =============
Figure                           bench-1       bench-2
================================ ============= =============
Caught, all modules (bar 26)     29 of 30      29 of 30
Caught, control logic (bar 14)   18 of 20      19 of 20
Run time, 8 cores                602 s         558 s
================================ ============= =============

Survivor 92, the busy mark of chroma slot 16 in pipe 0, is caught. Survivors
24 (a fill bit below the code, which the specification ignores) and 109
(``core_running`` of pipe 5 stuck at 1, while every pipe leaves reset in
the same cycle) stay, with the reasons of run bench-1. The bench's sign-off
check on this commit passed all 12 runs in 21.4 s. Coverage was not run
again.

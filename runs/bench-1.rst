.. ===========================================================================
.. bench-1.rst : sign-off bench, mutants and coverage on the first RTL
.. ===========================================================================

====================================================
Run bench-1: bench, mutants and coverage at sign-off
====================================================

1. What was run
===============

The sign-off command ran the bench, mutant and coverage checks of the top
level on the RTL and bench of commit 83e8c8a, each in a run of its own.

.. code-block:: none

   signoff run signoff/ktex_top.toml --only lock,design,bench -j 4
   signoff run signoff/ktex_top.toml --only mutants -j 8
   signoff run signoff/ktex_top.toml --only coverage -j 4

2. Cause and fix
================

The first bench check did not compile. Two functions of the bench carried
a pragma that keeps them out of line, and under the sign-off command's
output splitting the C++ that it gave was not valid. The pragma was taken
off those two functions and kept on the reference model's, which compile.
The first mutant run caught 27 of 30 and 15 of 20. A bank-conflict mutant
survived because the conflict run drew too few offsets, so the run now
sweeps every pixel offset up to 8 texels from every position of an 8 x 8
block, at clamped edges too. A new run, ``slots``, holds each slot of each
plane with a waiting hit.

3. Results
==========

The figures are listed below.

==================================== ============================
Figure                               Value
==================================== ============================
Bench runs passing                   12 of 12, 28.2 s together
pixels_per_kcycle                    12,000
hit_latency_cycles                   17
one_to_one_pixels_per_kcycle         8,747
Mutants caught, all modules          29 of 30 (bar 26)
Mutants caught, control logic        18 of 20 (bar 14)
Lines covered                        929 of 930, 99.9%
Branches covered                     334 of 337, 99.1%
Mutant run time, 8 cores             602 s
==================================== ============================

The three survivors are listed below.

====== ========================================================== ==============================================
Number Mutant                                                     Status
====== ========================================================== ==============================================
24     Fill data bit 51 stuck at 0 at luma bank 0 of pipe 0       Open. The bit is one of the six below a code,
                                                                  which the specification ignores, so no port
                                                                  shows it.
92     Busy bit of chroma slot 16 in pipe 0 stuck at 0            Open. A later miss then takes the slot, which
                                                                  shows only if its fill is written before the
                                                                  waiting request reads. A sweep of every slot
                                                                  with one pipe missing at a time did not catch
                                                                  it (section 4).
109    core_running of pipe 5 stuck at 1                          Open. Every pipe leaves reset in the same
                                                                  cycle, so no port has been seen to show it.
====== ========================================================== ==============================================

The uncovered line is the core side of the reset handshake leaving reset
while it still waits for the fabric's acknowledge
(``rtl/ktex_domain_handshake.sv``, line 90). Only a reset shorter than the
minimum length has been found to reach it, and no run applies one.

4. A further try on survivor 92
===============================

A copy of the RTL with the mutant's one change ran the bench with the
``slots`` run rewritten to sweep every slot of both planes with only one
pipe's pixels missing at a time. Both the design and the mutant passed,
and the run took 16.5 s against 3.3 s. A trace of the mutant copy showed
that the later miss does take slot 16 one cycle after the waiting request,
but the waiting request leaves the wait queue and reads before the new
line's first beat is written, since the L2 slice model sends its beats
back to back. The change was not kept. A directed case that queues about
five hits behind the waiting request, so that its read comes after the
second line's fill, is the next test to try.

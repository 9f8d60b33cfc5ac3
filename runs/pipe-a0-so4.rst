.. ===========================================================================
.. pipe-a0-so4.rst : whole sign-off runs of the A0 pipe after the closure
.. ===========================================================================

=========================================================
Runs pipe-a0-so3 to so5: whole sign-off of the A0 pipe
=========================================================

1. Setup
========

The A0 pipe had three whole sign-off runs in this round. Run pipe-a0-so3
read the pipe with the new power grid (M5 pins 0.408 um wide), run
pipe-a0-so4 the pipe on the fixed RTL with BUFx6f at its output ports, 10
ps of setup margin and views with a 40 ps clock edge, and run pipe-a0-so5
the same layout after its record was renewed.

.. code-block:: none

   make signoff-pipe VARIANT=a0
   signoff run signoff/ktex_pipe.toml --only routing --record --out build/signoff/pipe-a0-record

2. Results
==========

Runs so3 and so4 passed every check that judged them but ``record``,
whose wire length had moved with the wider supply straps (3.568e+05 and
3.6084e+05 um against 3.4839e+05 recorded). The routing check was then run
with ``--record`` on the layout of so4.

.. code-block:: text

   FAIL  record       19 of 20 items passed
         fail wire_length_um: 3.568e+05, recorded as 3.4839e+05 (within 6.97e+03)
   SIGNOFF FAIL ktex_pipe-a0 (not signed off): 28 passed; failed: record

Run pipe-a0-so5, on the layout of so4 at commit 8a9e9d1, passed every
check: the A0 pipe is signed off.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ktex_pipe-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================ ============ ============ ============
Figure                           pipe-a0-so2  pipe-a0-so4  pipe-a0-so5
================================ ============ ============ ============
Setup slack, worst               +7.2 ps      +11.9 ps     +11.9 ps
Hold slack, worst                +6.6 ps      +4.2 ps      +4.2 ps
Clock slew at TT                 30.7 ps      34.8 ps      34.8 ps
Static IR drop                   0.39%        0.25%        0.25%
Power on the workload, TT        82.1 mW      83.1 mW      83.1 mW
Cell area                        8,628 um2    8,685 um2    8,685 um2
Mutants caught                   27 of 30,    30 of 30,    30 of 30,
                                 17 of 20     18 of 20     18 of 20
================================ ============ ============ ============

3. Not checked
==============

B0's pipe had no whole run; its timing passes (run b0-r1).

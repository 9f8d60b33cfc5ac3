.. ===========================================================================
.. pipe-a0-so1.rst : first whole sign-off run of the A0 pipe
.. ===========================================================================

============================================
Run pipe-a0-so1: whole sign-off, A0 pipe
============================================

1. Setup
========

``signoff run signoff/ktex_pipe.toml -D variant=a0 --record`` on the routed
A0 pipe of commit 3332a77's flow (``make finish-pipe``), with the reset
handshake and scan changes of that commit's RTL. Its figures went into
``runs/signoff.csv``.

2. Result
=========

26 checks passed and one failed. The sign-off report's lines are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       ... slew/func/TT 30.744 ps (at most 60); 0 of 773 port registers over
   PASS  ir           drop/VDD 0.38671 % (at most 1.5), 2.71 mV at u_view_table.u_low_ram.u_ram
   PASS  power        total 82.15 mW on the run test=workload, mode func, corner TT
   PASS  drc          ran 258 rules
   PASS  mutants      all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20
   PASS  coverage     lines 99.839 %, branches 98.558 %
   FAIL  rtl          4 of 10995 registers' next states differ from the RTL:
                      u_address_map.map_siting[0], [1], u_address_map.scale_siting[0], [1]
   SIGNOFF FAIL ktex_pipe-a0 (not signed off): 26 passed; failed: rtl

======================== ===========
Figure                   Value
======================== ===========
Setup slack, worst       +7.2 ps
Hold slack, worst        +6.6 ps
Power, workload, TT      82.1 mW
Cells after synthesis    43,996
Cell area                8,628 um2
Die area                 18,159 um2
======================== ===========

3. The RTL check
================

The two siting bits of the view entry pass from the view memory's output
through two register stages of the address map. The equivalence proof of
the synthesized netlist against the RTL (``make equiv-pipe``) passes, and
so does sign-off's own proof of the final netlist against the synthesized
one, so the RTL check's pairing of these registers is what fails. They are
listed under ``[[retimed]]`` in ``signoff/ktex_pipe.toml`` with that
reason. An earlier run of the same check (pipe-a0-full1, on the previous
netlist) found the same four registers and the changed reset handshake.

4. Run pipe-a0-so2
==================

The whole run was made again on the same layout with the ``[[retimed]]``
entry and ``--record`` (commit c8b34b9's configuration). All 27 checks
that judge something passed, with the same figures as above.

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS ktex_pipe-a0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

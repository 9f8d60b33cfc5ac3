.. ===========================================================================
.. pipe-s3.rst : both levels synthesized with clock gates in the flow
.. ===========================================================================

===============================================================
Runs pipe-s3 and top-s3: synthesis with clock gates in the flow
===============================================================

1. Setup
========

Both levels were synthesized with ``make synth-pipe`` and ``make synth-top``
after the synthesis script took up the choice of run synth-cg. It infers
clock gates of ``ICGx1_ASAP7_75t_R`` on enables shared by 16 bits or more,
and that cell is the only clock gate left free in synthesis. The other
settings are those of run pipe-s1. The RTL was being changed for timing
while these runs went on, so the figures below belong to the netlists
named, not to a frozen RTL.

2. Results
==========

The totals are listed below. Cells count the clock gates, and the pipe's
standard cells leave out its ten SRAMs. Slack is synthesis's own estimate
with ideal clocks and wires by fan-out.

=============================== ============= =============
Figure                          Pipe          Top level
=============================== ============= =============
Cells                           43,521        30,813
Standard cells                  43,511        30,813
Registers                       11,328        16,026
Standard-cell area              7,071.7 um2   6,282.7 um2
Area per standard cell          0.163 um2     0.204 um2
Inferred clock gates            496           826
Clock gates of the RTL          39            none
Worst slack                     -189 ps       -19 ps
=============================== ============= =============

The block counts 6 x 43,521 + 30,813 = 291,939 cells. Each of the six
result queues of the top takes 120 gates, one for each 16 bits of an
entry.

Synthesis ties the test enable of every gate that it infers low. The flow
now hands that pin to ``scan_en`` where it swaps in the scan flip-flops, so
that the gated registers shift.

3. Equivalence
==============

``make equiv-pipe`` proved a pipe netlist of 44,920 cells from the RTL of
that moment equal to its RTL in 80 s, and ``make equiv-top`` proved the top
level's netlist in 12 s, with the pipes as black boxes. Both proofs use the
hints that synthesis writes and name ``clock_gates: as_enables``, which the
hints ask for. A later pipe proof in run ci-1 ended without an answer
after 861 s. The RTL of the bilinear filter and of the address map was
saved while the synthesis before that proof ran, so the netlist and the
reference came from two versions of those files. The next synthesis of
that RTL, 44,472 cells, was proved in 14 s in run ci-2. Each stage of the
make flow now fails when its inputs change while it runs, and the proof's
budget is 600 s.

4. Decisions
============

* The pipe netlist of 43,521 cells sizes the outline, run top-fp2.
* The equivalence targets prove the synthesized netlist of each level.

.. ===========================================================================
.. pipe-b0-r11.rst : the B0 pipe's view SRAM clock, runs r5 to r11
.. ===========================================================================

=====================================================================
Runs pipe-b0-r5 to r11: moving the B0 view SRAMs' clock, not kept
=====================================================================

1. Cause
========

In run pipe-b0-so4 setup missed by 27.5 ps at 97 ends into the view SRAMs'
inputs at the slow corner. A request port's budget counts half the period
from the registers' mean clock arrival, the frozen cone from the port to
the SRAM's write enable takes about 165 ps, and the SRAM needs 50 ps of
setup. Sign-off takes the SRAM's clock early and the registers' late, each
5% off, and on that basis the tree clocks the SRAMs 136 ps before the
mean (93 ps on late arrivals alone). The same SRAM inputs also carry
short cones from the ports (a buffer and an AO32 into the data and
address pins, a buffer and an OA211 from preq_valid into the write
enable), which need 50 ps of hold at the fast corner.

So the SRAM clock must move later by about 35 ps at the slow corner for
the write enable, while the short cones must keep their hold at the fast
corner, where the move is about half as large but the cones are too.

2. What was run
===============

Each attempt rebuilt the B0 pipe from its routed or clocked database and
was judged by sign-off's slack check alone (signoff run --only):

================ ========================================================= ============================
Run              Change                                                    Sign-off (slow setup, hold)
================ ========================================================= ============================
pipe-b0-so4      none (the committed flow)                                 -27.5 ps at 97; -0.6 ps
pipe-b0-r5 (x5)  after the tree, seven buffers before each SRAM's clock    -3.2 ps at 1; -13.6 ps at 63
                 gate until the estimated inputs kept 30 ps
pipe-b0-r6 (x6)  after the tree, the gate onto a later tree net by the     -14.4 ps at 42; -30.5 ps at 66
                 estimated slack, then buffers
pipe-b0-r7       after the tree, a lead of 80 ps on the estimated tree     moved nothing
pipe-b0-r8 (x8)  on the routed layout with sign-off's parasitics: the      -16.7 ps at 110; -14.1 ps at 6
                 gate onto a later net within 50 um, hold buffers at the
                 pins at 9 ps each
pipe-b0-r9       the same with RVT hold buffers at 17 ps each at the first not judged: 10 to 24 ps of
                 point back from the pin that keeps their setup            hold missing, no point fits
pipe-b0-r10      setup target 10 ps, SLVT hold buffers                     not judged: one SRAM 28 ps
                                                                           later than planned
pipe-b0-r11 (x11) tree nets within 25 um only; two buffers at each gate    -14.9 ps at 91; -22.7 ps at 51
================ ========================================================= ============================

3. Findings
===========

- The estimate on the built tree, before the repair, reads the SRAMs'
  lead as about 90 ps where the routed layout has 136 ps, and their inputs'
  setup as -100 to -110 ps where the routed layout has -27.5 ps, so no
  amount set there lands where intended (r5 to r7).
- A chain of buffers does not scale between corners as the tree does:
  with seven, the SRAMs were clocked 11 ps after the mean at the slow
  corner but 66 ps after it at the fast one (r5).
- On the routed layout the timing is sign-off's to 1 or 2 ps, but a tree
  net's far driver adds an unplanned wire (28 ps in r10), and the short
  cones then need 10 to 29 ps of hold at the fast corner, which costs
  twice as much setup at the slow corner as it buys: no point on the data
  pins' shortest paths kept the setup for it (r9 to r11).
- In r11 setup also missed at 91 ends inside u_address_map, which the ECO
  did not touch; the re-route of the SRAMs' clock and hold nets is the
  likely cause, not traced.

4. Conclusion
=============

The committed flow does not run any of these; the B0 pipe is built as in
run pipe-b0-so4, and its slack stays open in signoff/pending with that
run's figure. The last ECO form stands as flow/trials/eco_sram_gate.tcl.
What the frozen netlist still allows in B0 was not found in this session:
a wider window at the view SRAMs needs either the request cone placed
nearer the SRAMs than the B0 outline's placement puts it, or a different
split of the request ports' budget, which the specification sets.

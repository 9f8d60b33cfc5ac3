.. ===========================================================================
.. top-b0-so2.rst : B0 top with this session's ECO and GDS merge, run so2
.. ===========================================================================

=======================================================================
Run top-b0-so2: the B0 top with the ECO judged per corner and the merge
that renames only the pipe's vias
=======================================================================

1. Changes
==========

The B0 top was built again by commit 6287947 from its frozen start, on the
B0 pipe of run pipe-b0-so4, with the changes of this session that B0
shares with A0: the ECO that judges hold buffers from one session for each
corner (the ready decision's move did not trigger here, since no hop on
its worst paths exceeds 50 um), scan inputs within 10 ps of hold buffered,
and the GDS merge copy in which only the pipe's via cells carry its name.

.. code-block:: text

   eco_hold_trim: 0 cells of the ready decision move to its pins
   eco_hold_trim: 2 partition outputs get a buffer
   eco_hold_trim: 216 scan inputs get a hold buffer
   eco_hold_trim: 29 hold buffers out, 1 clock buffers in, 8 drivers sized up, 0 cells moved,
                  2 partition outputs buffered, 216 scan inputs buffered

2. Results
==========

.. code-block:: text

   SIGNOFF FAIL ktex_top-b0 (not signed off): 23 passed; failed: ir, drc, lvs; open: slack, clocks, electrical, levels
   ir, drc, lvs: pending/* nothing fails under the pending row ...: remove the row
   setup/func/SS -0.008463 ns, req_data[443] to u_request.word_ready$_DFF_P_/D; 2 of 34892 endpoints miss
   min_period/func/SS -0.019448 ns, u_pipe0/clk_core; 6 of 6 endpoints miss
   port_skew/func/SS/clk_core 0.07 ns (at most 0.03448), u_request.word[115]$_DFFE_PP_/CLK; 114 of 1052 port registers over
   slew/func/SS 2 pins over; worst rebuffer12685/A 0.3269 ns (at most 0.32)
   levels: ktex_pipe no run of its own has judged this GDS

================================ ================== ==================
Figure, sign-off command         top-b0-so1         top-b0-so2
================================ ================== ==================
Setup, slow corner               -106.1 ps, 384     -8.5 ps, 2 ends
Pipes' period check              -28.1 ps           -19.4 ps
Hold, worst corner               -4.3 ps            +2.3 ps
Port registers from the mean     58.2 ps at SS      70.0 ps at SS
Clock-pin slew, typical          78.6 ps            passes
Pins over the slew limit         1                  2
IR drop, worse rail              1.64%              1.47%
LVS                              one short          passes
DRC markers                      57,147             0
================================ ================== ==================

The LVS short and the DRC markers of run so1 came from the via cells that
the merge shared between the top and the B0 pipe, and they are gone with
the renamed copy. The IR check passes at 1.47% against 1.5%. The power of
this run counts the top alone (27.0 mW), since no pipe run has judged the
GDS that the top merged: the pipe's finish stage ran again after run
pipe-b0-so4 (the trial pipe-b0-r4 had left its database in the flow's
results) and wrote its GDS anew from the same routed database.

3. What is left
===============

B0's setup is now the B0 pipe's own miss at its view SRAMs, which each
pipe's period check carries into the top, and two ends of the ready
decision within the few picoseconds by which the flow's extraction and
sign-off's differ. The request word's port registers spread to 70 ps from
the mean at the slow corner; the B0 tree was not rebuilt for them.

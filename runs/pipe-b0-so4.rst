.. ===========================================================================
.. pipe-b0-so4.rst : B0 pipe with the via removal, and a trial ECO (r4)
.. ===========================================================================

=====================================================================
Run pipe-b0-so4 and trial pipe-b0-r4: the B0 pipe and its view SRAMs
=====================================================================

1. Run pipe-b0-so4
==================

The B0 pipe was built again from its frozen start with the removal of the
clipped supply vias at the SRAM bars' ends (runs/pipe-a0-so8.rst), which
every B0 step keeps, since it touches no logic.

.. code-block:: none

   make views-pipe VARIANT=b0
   signoff run signoff/ktex_pipe_b0.toml -j 6 -D variant=b0 -D build=build --out build/signoff/ktex_pipe-b0 --record

.. code-block:: text

   SIGNOFF OPEN ktex_pipe-b0 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS -0.027484 ns, preq_data[71] to u_view_table.u_low_ram.u_ram/we_in; 97 of 23156 endpoints miss, by 0.466 ns in all
   hold/func/FF -0.000582 ns, ...busy[11]$_SDFFE_PP0P_/QN to ...busy[23]$_SDFFE_PP0P_/SI; 1 of 23134 endpoints miss
   frozen: logic 0 changes

==================================== ============== ==============
Figure, sign-off command             pipe-b0-so3    pipe-b0-so4
==================================== ============== ==============
Setup, slow corner                   -31.9 ps       -27.5 ps
Setup, ends missing / TNS            209 / -1.48 ns 97 / -0.47 ns
Hold, worst corner                   -1.6 ps        -0.6 ps
Power                                81.7 mW        81.9 mW
Wire length                          not read       344,095 um
==================================== ============== ==============

The worst path runs from a request port through five gates to the view
SRAM's write enable. The port's budget counts from the mean clock arrival
at the pipe's registers (329 ps), while the tree clocks the view SRAM at
192.6 ps, 136 ps ahead of them. The SRAM's read data keeps 438 ps of slack.

2. Trial pipe-b0-r4: the view SRAMs' clock delayed
===================================================

A trial ECO stage between routing and the finish (flow/trials/eco_sram_clock.tcl)
put two buffers in front of each view SRAM's clock pin, one for each 20 ps
missed, added hold buffers to scan inputs within 10 ps of hold, and ran a
hold round, since the SRAMs' data inputs keep only 3 to 7 ps of hold.

.. code-block:: text

   eco_sram_clock: u_view_table.u_low_ram.u_ram misses setup by -35.4 ps, 2 clock buffers (outputs 439.6 ps, hold 6.0 ps)
   eco_sram_clock: 2 SRAMs delayed, 22 scan inputs get a hold buffer
   eco_sram_clock: the hold round changed 239 cells
   setup/func/SS -0.031552 ns, preq_data[66] to u_view_table.stage_view[2]$_DFF_P_/D; 116 of 23156 endpoints miss
   hold/func/FF -0.006108 ns, preq_data[30] to u_view_table.u_low_ram.u_ram/wd_in[30]; 9 of 23134 endpoints miss

The worst setup path then ended at a register of the view stage, from a
request port, 116 ends missed instead of 97, and the SRAM's data inputs
still missed hold at the fast corner. Which of the hold round's 239
changes moved the miss was not traced. The trial was stopped after
sign-off's slack check (signoff run --only slack), the pipe was built again
without it, and B0's setup at the view SRAMs stays open. What would close
it is a window at the SRAM's inputs wider than the 30 to 40 ps they keep
between setup and hold, which the frozen logic in front of them does not
give; it was not found in this session.

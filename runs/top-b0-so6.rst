.. ===========================================================================
.. top-b0-so6.rst : the B0 top's clocks and IR checks closed
.. ===========================================================================

===============================================================
Run top-b0-so6: the B0 top on the pipe of run pipe-b0-so9
===============================================================

1. Causes
=========

Run top-b0-so4 (commit ec23101) failed two checks of the B0 top:

- IR, 1.765% on VDD (limit 1.5%), 12.4 mV at the fill pins' buffers in
  the top row under the notch. East of the notch the core's top edge is
  that row's VDD rail. The grid ends each M5 strap at the last rail that
  it can join (164.453 um against the rail at 164.970 um), since the fill
  pins stand on M5 above it, so the rail took no via from M5 and was fed
  only along M1 and M2 from its ends. One row lower the drop was 1.5 mV.
- Clocks, port registers 47.6 ps from the mean at the slow corner (limit
  34.5 ps): the request word's gates clockgate$_22 and $_6, each an ICGx1
  driving 4.5 fF of wire to its buffer with a 72 ps edge, and every tree
  net in reach would have moved the registers past their inputs' 36 ps
  of setup slack.

2. Steps
========

=========================================== =============================== ==========
Run and change                              Result                          Kept
=========================================== =============================== ==========
top-b0-r10: notch row blocked at the        global routes overflowed 55,804 no
floorplan, on the moved pipe of             times; setup -65.5 ps at 373
pipe-b0-so8 (runs/ir-b0-x2.rst)             ends after routing
top-b0-r11: the same blockage on the pipe   50 ends short after the tree's  no
of pipe-b0-so7                              repair; stopped in routing
top-b0-r12: the blockage made after the     placement as in so4; routing    yes
tree, between the row's taps and end caps   -7.3 ps; ECO -4.0 ps; sign-off
(commit 5477c3a)                            slack -3.8 ps at req_ready,
                                            clocks and IR pass (s8c)
top-b0-x9: the ready decision's buffers     rebuffer789 sized up, the path  no
over 40 ps sized up                         lost 5.3 ps; -8.9 ps (s8d)
top-b0-x10: a reach of 80 um for the        no tree net nearer the mean     no
decision's new clock                        within 80 um either
top-b0-r13: the clock buffer for a          word_ready alone qualified      no
decision register that keeps its net        (req_ready's outputs 62.9 ps)
top-b0-r14: the same where the outputs      ECO +10.2 ps; sign-off slack    in part
keep 40 ps; the hold round mends hold       +11.8 ps, hold +10.1 ps (s8e)
(commit 156e2d8)
top-b0-so5, whole run of r14, stopped by    clocks: word_ready 35.9 ps      no
hand after 26 checks                        after the mean (the RVT buffer
                                            added 30.4 ps); electrical:
                                            load_slew8794 at 328.1 ps
top-b0-r15: the SLVT buffer for the         see below                       yes
ready decision's clocks; drivers sized up
20 ps inside the slew limit
=========================================== =============================== ==========

The gate sizing of the port registers' clock gates (commit 9767c2a) found
no gate over 20 ps from the mean in run top-b0-r12, whose routed tree
differs from that of run top-b0-so4 after the repair that follows the
tree: the clocks check passes here without it. The rule stays in the ECO
for a late gate; it was exercised only in run top-b0-r10, where every
size it tried fell short of the registers' input setup.

.. code-block:: none

   make finish-top frozen-start-top VARIANT=b0
   signoff run signoff/ktex_top_b0.toml -j 6 -D variant=b0 -D build=build --record --out build/signoff/ktex_top-b0

.. code-block:: text

   notch_row: 155 cells leave the top row under the notch, 164.700 to 165.240 um, in 13 gaps between 12 fixed cells
   eco_hold_trim: u_request.req_ready$_DFF_P_ keeps its clock net and takes a clock buffer
   eco_hold_trim: u_request.word_ready$_DFF_P_ keeps its clock net and takes a clock buffer

3. Result
=========

Run top-b0-so6 at commit b074b9b, on the top of run top-b0-r16 (check
lines from the run's log, the indented item lines from its report):

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 47 s
   PASS  electrical   13 of 13 items passed, 522 s
   PASS  slack        36 of 36 items passed, 525 s
   PASS  ir           2 of 2 items passed, 998 s
     drop/VDD 0.93929 % (at most 1.5), 6.57 mV at u_pipe3 (486.132, 87.48)
     drop/VSS 1.4161 % (at most 1.5), 9.91 mV at hold13672 (5.049, 164.7)
   PASS  clocks       16 of 16 items passed, 1221 s
     port_skew/func/SS/clk_core 0.0266 ns (at most 0.03448), u_gather.res_data[581]$_DFFE_PP_/CLK at 0.5157, mean 0.4891; 0 of 1052 port registers over
     slew/func/TT 52.076 ps (at most 60), u_gather.res_data[459]$_DFFE_PP_/CLK; 0 of 16026 pins over
   PASS  drc          3 of 3 items passed, 3710 s
   SIGNOFF PASS ktex_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================== ================ ================
Figure                      top-b0-so4       top-b0-so6
=========================== ================ ================
Setup, worst                +5.8 ps          +11.6 ps
Hold, worst                 +8.8 ps          +10.0 ps
Port registers, SS          47.6 ps (fail)   26.6 ps
Static drop                 1.765% VDD       0.939% VDD,
                            (fail)           1.416% VSS
Clock slew at registers, TT 47.5 ps          52.1 ps
Power on the workload, TT   523.3 mW         522.2 mW
=========================== ================ ================

The VSS drop of 1.416% at the spine's west end leaves 0.08% to the
limit; it was not worked on.

4. Not checked
==============

The own checks of run checks-b0-5 ran on this layout: flat timing fails
at the top's inputs (-6.9 ps), the top's clock tree has 122 pins over
60 ps at the slow corner, and the stack's drop reads 4.789%; scan shift
and four-state reset pass.

5. Built again at the final commit
==================================

Commit 4310e92 changed a comment in the top's notch_row.tcl, so both tops
were built again from the floorplan. Routing came out byte for byte as
before, so the ECO stage was skipped as unchanged, but the finish then
started from the routed database that routing had just left in the flow's
results, not from the ECO's, and both 6_final.def files differed from the
signed-off ones (fill, decap and 204 cells fewer in B0). The finish stage
now copies the ECO's database into the results first, as the pipe's
finish already did. Built so, the A0 top's routed DEF and netlist hash
equal to those of run top-a0-so7's layout, and the B0 top's to those of
run top-b0-so6; the B0 GDS differs only in its 327 date records.

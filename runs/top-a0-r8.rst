.. ===========================================================================
.. top-a0-r8.rst : two attempts at the request unit's clocks, runs r8 and r9
.. ===========================================================================

==================================================================
Runs top-a0-r8 and top-a0-r9: the request unit's clocks and inputs
==================================================================

Both runs carry the fixes of this session's first commits: the pipe of run
pipe-a0-so7, every M7 landing of the top grid's stacked vias lengthened to
its M8 (V7.M7.EN.1), and the top's M5 straps 5.004 um into their pitch
(the top's IR share in the channels). Each was timed by the sign-off
command with --only, not by a whole run.

1. Run top-a0-r8: the tree built to 30 ps of skew
===================================================

Cause read: in run top-a0-so2 the request word's registers were clocked up
to 67.6 ps after the mean arrival at the slow corner (limit 34.5 ps), and
the request inputs missed setup by 13.6 ps behind hold buffers. The tree
builder's skew limit defaults to a tenth of the period (69 ps), which it
spends on timing. Run r8 built the top's tree with -max_skew 30.

.. code-block:: text

   CTS-0912 The tree of clk_core has a skew of 18.9 ps, and routing may add 42.3 ps.
   CTS-0929 The skew of clk_core is 263.7 ps (263.7 before), over -max_skew.      (routed)
   fail setup/func/SS: -0.065609 ns, req_data[440] to u_request.req_ready$_DFF_P_/D; 95 of 34892 endpoints miss
   fail port_skew/func/SS/clk_core: 0.093384 ns (at most 0.03448), u_request.word[173]$_DFFE_PP_/CLK; 250 of 1052

The request unit's own registers came to the mean (req_ready -7.4 ps), so
the input paths lost the skew that they had; the gated word registers
stayed 24 to 93 ps late, since the timer's skew after routing is not the
builder's. Decision: the top keeps the builder's default.

2. Run top-a0-r9: the flow's port delays against sign-off's
=============================================================

Cause read: with run r8's database and the flow's own extraction, the flow
read hold at u_request.word[415] as -42.4 ps at the slow corner where the
sign-off command read -23.0 ps. The flow times a port from the reference
register's early or late arrival, sign-off from the mean arrival; the
reference register lay 16.2 ps (late) and 16.6 ps (early) from the mean.
With the delays corrected on both sides the flow read -25.8 ps.

Run r9 used the corrected delays on both sides, and its ECO stage also
moved the clock pin of each clock gate whose registers came more than
15 ps late to an earlier tree buffer (17 gates), counting the time won in
the hold budget of the hold buffers behind them.

.. code-block:: text

   worst slack max -145.59   (flow, routed, before the ECO)
   fail setup/func/SS: -0.10519 ns, req_data[441] to u_request.word_ready$_DFF_P_/D; 8 of 34892 endpoints miss
   fail hold/func/FF: -0.034637 ns, req_data[263] to u_request.word[263]$_DFFE_PP_/D; 309 of 34898 endpoints miss
   fail hold/func/SS: -0.042543 ns, u_gather.res_data[500]$_DFFE_PP_/QN to ...lane_data[3]$_DFFE_PP_/SI

The setup correction made the flow read the request inputs 16 ps better,
where it already read them up to 30 ps better than sign-off, so repair
left them; and the gate moves' time, counted at the slow corner, was less
at the fast one, where the trimmed hold buffers then missed. Decision: the
correction stays on the hold side only, and the gate moves were taken out
of the ECO stage.

3. Figures
==========

=================================== ============= ============= =============
Figure, sign-off command            top-a0-so2    top-a0-r8     top-a0-r9
=================================== ============= ============= =============
Setup, slow corner                  -13.6 ps (4)  -65.6 ps (95) -105.2 ps (8)
Hold, worst corner                  +1.9 ps       -23.0 ps      -42.5 ps
Port registers over 34.5 ps, SS     94, 67.6 ps   250, 93.4 ps  not read
=================================== ============= ============= =============

Neither layout went on to a whole run. Both are replaced by run top-a0-r10.

4. Runs top-a0-r10 and top-a0-r11
=================================

Run r10 kept the flow's correction on the hold side alone. Its routed
repair traded 66 ps of setup for limit pins in one round (RCX-0911, round
3: -85.6 to -151.2 ps), and the sign-off command read setup -139.2 ps from
u_request.preq_data to u_pipe3 and hold -20.4 ps at the fast corner on
323 request inputs, where the ECO had trimmed hold buffers by the flow's
corrected hold. The correction was taken out.

Runs r8 to r10 shared a placement that differed from run top-a0-so2's in
two inputs: the new pipe and the top's M5 straps at 5.004 um. Run r11
took the straps back to 1.5 um and keeps every other setting of run
top-a0-so2, with the two DRC fixes. Its sign-off --only slack,electrical:

.. code-block:: text

   fail setup/func/SS: -0.071741 ns, req_data[440] to u_request.req_ready$_DFF_P_/D; 8 of 34892 endpoints miss
   fail hold/func/SS: -0.011706 ns, u_gather.res_data[577]$_DFFE_PP_/QN to u_gather.u_tag_queue...lane_data[22]$_DFFE_PP_/SI
   fail slew/func/SS: 4 pins over; worst u_gather.return_data[193]$_DFF_P_/D 0.3601 ns (at most 0.32)

Setup at the request inputs thus moves by 58 ps between run top-a0-so2's
layout and run r11's, whose inputs differ only in the pipe (its SRAMs
moved by under 1 nm, and the pipe placed and routed anew) and in the top
grid's M7 landings. The cause found is the request word's width: req_ready
decides on header bits whose pins and logic lie far apart along the west
edge, and its path crosses two long repeated wires (rebuffer cells of
13.7 and 11.2 fF). Run r11 is the layout of the whole run top-a0-so3.

5. Trials top-a0-x1 and x2: the ready decision by its pins
===========================================================

In run r11 the placer put u_request.req_ready and word_ready at
(139.8, 217.9) um, 140 um east and 64 um north of the req_ready pin at
(0.19, 154.0) um and of the header pins beside it, in the channel between
the north pipes. Two trials in a scratch copy of the tree placed the two
ready registers, the 98 cells of logic behind them and the registers at
its start in a region of the spine's west end (flow/trials/request_region.tcl,
which the committed flow does not source):

========================== =============== =============== ===============
Figure, flow timing        r11             x1: x 1 to 30   x2: x 30 to 60
========================== =============== =============== ===============
Setup after placement      -23.4 ps        +33.9 ps        not read
Setup after the tree       -80.4 ps        -8.6 ps         -8.2 ps
Hold after the tree        +4.5 ps         +10.0 ps        -100.4 ps
Global routes, overflow    142             13,811 (fails)  146
Setup on global routes     -69.4 ps        -137.2 ps       -56.3 ps
Hold on global routes      -36.5 ps        +10.0 ps        -158.5 ps
========================== =============== =============== ===============

In the pins' own 30 um the region sits where the request word's 444
pins come into the spine, and global routing overflowed there (GRT-0232);
the wires to the ready logic went round (EST-0332) and setup fell to
-137 ps. 30 um further east routing closed, but hold at the request
word's registers fell to -158 ps, which repair could not mend in the
crowded rows. Both trials were stopped at global routing. The cause
stands: a one-cycle decision over header bits and per-pipe credits, with
its pins at the spine's west end and its credits across the die. What
would close it is a change of the frozen RTL (a registered header) or of
the west edge's pin plan, which B0 keeps; neither was made.

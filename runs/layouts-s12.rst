.. ===========================================================================
.. layouts-s12.rst : B0 top's spine drop and word_ready's clock
.. ===========================================================================

=======================================================
Layouts s12: the B0 top's ECO on the routed top of s10h
=======================================================

Only the top's ECO stage and the finish after it ran again, on the routed
databases of runs/layouts-s10.rst. The pipes are those of runs
pipe-a0-s10a and pipe-b0-s10b. The ECO's new step selects nothing in A0,
and the A0 top's ECO, run again with the script of this work, gave the
DEF, GDS, netlist and database of top-a0-s11b byte for byte. Figures
marked "ECO session" come from the ECO's own timer; the others are
sign-off's. Every run below has a line in runs/runs.csv.

1. What run top-b0-so9 left open
================================

Two items of the B0 top failed in the whole run top-b0-so9:

::

    ir      1.583% on VSS at clkbuf_leaf_27_clk_core (75.06, 164.7)
    clocks  0.034681 ns (at most 0.03448), u_request.word_ready$_DFF_P_/CLK
            at 0.639, mean 0.6043; 1 of 1052 port registers over

The drop report of that run, read by row in the spine (x 60 to 80 um),
rises from 3.4 mV at the VSS strap on M8 (y 157.5 um) to 9.4 mV on
average at the spine's top row (y 164.7 um), 7.2 um up the M5 straps,
which end there at u_pipe4's south edge. VDD shows the same slope the
other way, from its M8 strap at y 160.3 um. The top's grid is as planned;
the worst cell was the one that drew the most. ``clkbuf_leaf_27_clk_core``
is a BUFx16f with 28 loads between y 153.6 and 164.4 um and drew 39.6 uW
in sign-off's power list, about four times the other leaf buffers of the
spine, on the top row. A diagnostic drop analysis with the router's own
solver, on copies of the database with the buffer moved (not kept), read
1.76% as placed, 1.73% four rows lower and 1.50% at its pins' centroid;
that solver reads about 11% above sign-off's.

``word_ready`` is clocked through an RVT BUFx2 that the ECO puts at its
clock pin for setup. Sign-off read its setup at +6.4 ps, so a clock 3 to
4 ps earlier keeps setup. ``req_ready`` beside it, at 33.7 ps with 3.7 ps
of setup, must keep its buffer.

2. Runs
=======

============= ============================================================
Run           Change and result
============= ============================================================
top-b0-s12a   a BUFx16f or larger clock buffer with 20 or more pins within
              1 um of a partition's north or south edge moves to its pins'
              centroid (``clkbuf_leaf_27`` only); a port register behind
              one of the ECO's own clock buffers, over 38 ps from the mean
              and with 20 ps of setup in the ECO session, takes a BUFx3.
              The session read ``word_ready``'s setup at -45.9 ps, since
              it times the request inputs against a register picked before
              the parasitics were read, and kept it; stopped
top-b0-s12b   the setup test dropped, the rule limited to registers fed
              from the top's inputs: ``word_ready`` and
              ``credit_return[3]`` take a BUFx3. top-b0-s12b-ir: 1.41% on
              VSS, passes. top-b0-s12b-slack: setup -3.1 ps at
              ``preq_data[156]`` into ``u_pipe2``. The router took the
              moved buffer's nets round the spine's traffic (its input net
              73.2 to 87.0 um, its output net 96.4 to 104.8 um), and the
              branch came 6.6 ps later. top-b0-s12b-clocks: 34.6 ps at
              ``res_data[451]``, 4 of 1,052 registers over; the branch's
              registers stood 6 to 10 ps later, ``word_ready`` 32.4 ps
top-b0-s12c   a moved buffer whose output arrives over 1 ps later than
              before the move takes the LVT cell of the same size (ECO
              session: +6.4 ps, then 6.1 ps earlier than before the move).
              top-b0-s12c-slack: setup +0.5 ps, hold +0.1 ps, every item
              passed. top-b0-s12c-ir: 1.41% on VSS at
              ``clkbuf_0_u_request__0998_`` (25.87, 163.62), 1.05% on VDD.
              top-b0-s12c-clocks: 35.1 ps at ``res_data[451]``, 6 of
              1,052 over. The result registers under
              ``clkbuf_leaf_28``, a sibling of the moved buffer under
              ``clkbuf_leaf_7``, stood 10.3 ps later than in top-b0-so9:
              the longer input net loads ``clkbuf_leaf_7``
top-b0-s12d   in place of the moved buffer alone, the driver of each of its
              two nets, input net first, takes LVT where the net's loads
              arrive on average over 1 ps later than before the move
              (ECO session: ``clkbuf_leaf_7`` to BUFx10 LVT, its loads
              +5.4 ps, then -6.9 ps; the moved buffer's own loads then
              stayed within 1 ps, and it kept RVT). top-b0-s12d-slack:
              setup +0.5 ps at ``preq_data[234]`` into ``u_pipe3``, hold
              +3.0 ps, every item passed. top-b0-s12d-ir: 1.41% on VSS,
              1.05% on VDD. top-b0-s12d-clocks: port register skew
              34.1 ps at ``req_ready`` (mean 606.7 ps), 0 of 1,052 over;
              ``word_ready`` within the limit; clock slew at the typical
              corner 50.3 ps
============= ============================================================

The ECO script's comments were then brought up to date, and both tops'
ECO stages ran again from it (runs top-a0-s12e and top-b0-s12e): the DEF,
GDS, netlist and database of top-a0-s11b and of top-b0-s12d came out byte
for byte.

Not changed by this work: the top's power grid, the tree built by the
clock-tree stage, the routed database before the ECO, and the pipes.

3. Own checks
=============

Run checks-b0-9 ran every check of the B0 layouts (top of top-b0-s12d,
pipe of pipe-b0-s10b) to its end, each target in a make call of its own,
and pins-b0-9 compared the pins. The A0 layouts are those of
checks-a0-8, unchanged. Against checks-b0-8:

================================ =================== ===================
Figure                           checks-b0-8         checks-b0-9
================================ =================== ===================
Flat setup at the top's outputs  -66.7 ps            -54.9 ps
Flat hold at the inputs, SS / FF -25.4 / -10.9 ps    -24.4 / -11.7 ps
Flat setup, top to pipe          +1.1 ps             +1.8 ps
Flat setup, pipe to top          +26.4 ps            +26.4 ps
Top clock pins over 60 ps, SS    53, worst 75.0 ps   54, worst 75.0 ps
Top's share of the drop          1.721% on VSS       1.445% on VSS
Stack                            4.802% on VDD       4.802% on VDD
SLVT share, top / block          12.3% / 30.4%       12.5% / 30.4%
Pins matching A0                 1,380 of 1,380      1,380 of 1,380
================================ =================== ===================

Scan timing, the routed layout gate, the final netlist's proof, scan shift
and the four-state reset pass. The fast corner's input hold is 0.8 ps
worse than in checks-b0-8, and one more clock pin is over 60 ps.

The flat run's clk_fabric group read -50.0 ps over the whole block, on a
path that lay in none of its listed sets. The flat check now also writes
the worst setup path of each clock over the block, and that showed the
scan chain's link from ``u_pipe3``'s last stage to ``u_pipe4``'s
``scan_in[3]``, timed at the fabric period in functional mode. The top's
functional constraints take setup off the paths to the pipes' scan_in
pins, which end paths there but lie inside them in the flat netlist, so
the flat check now sets that exception through those pins. In run
flat-s12, both revisions again, B0's clk_fabric group
reads +11.2 ps (the fill inputs), and every other figure of checks-a0-8
and checks-b0-9 is unchanged.

4. Whole run
============

top-b0-so10, on the B0 top of top-b0-s12d (commit 2ef8e59) and the pipe
of pipe-b0-s10b, with the pending list of commit 45567cf, ended with
SIGNOFF PASS, 30 checks, in 75 minutes:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 4517 s
    SIGNOFF PASS ktex_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

============================== ================== ==================
Figure                         top-b0-so9         top-b0-so10
============================== ================== ==================
Verdict                        FAIL, 28 passed    PASS, 30 passed
Setup, hold                    +0.5, +0.8 ps      +0.5, +3.0 ps
Port register skew, slow       34.7 ps (1 over)   34.1 ps (0 over)
Static IR drop, VSS / VDD      1.583% / 1.04%     1.41% / 1.05%
Clock slew at registers, TT    50.2 ps            50.3 ps
Power on the workload          528.5 mW           528.5 mW
Mutants                        28/30, 19/20       28/30, 19/20
============================== ================== ==================

The mutants left alive are top mutants 21, 24 and 109, as in the A0
top's run top-a0-so10. The DRC deck covers a fifth of the windows, as the
sign-off command draws them.

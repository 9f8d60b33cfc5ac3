.. ===========================================================================
.. top-a0-so6.rst : A0 top closed on sign-off's parasitics, runs x2 to so6
.. ===========================================================================

=======================================================================
Runs top-a0-x2 to top-a0-so6: the A0 top's last setup and hold misses
=======================================================================

1. Cause
========

Run top-a0-so5 left setup at -8.4 ps at 5 ends and hold at -2.5 ps at one,
all on the request ports' paths into the one-cycle ready decision and the
request word. The ECO read them as met, because the layout session's
extraction gives 15% more wire capacitance than sign-off's
(runs/eco-a0-x1.rst).

2. Fixes, in the order they were tried
======================================

============ ================================================ ==============================
Run          ECO on the routed A0 top                         Sign-off's slack (--only)
============ ================================================ ==============================
top-a0-so5   as at commit ce8e9c5                             setup -8.4 ps at 5, hold -2.5 ps
top-a0-x2    parasitics from OpenROAD's extractor (commit     setup -6.4 ps at 4, hold passes
             be92635)
top-a0-x3    + SLVT on paths within 5 ps, hold floor 15 ps    setup -4.1 ps at 3
             (24 cells); clock-gate step (one gate moved)
top-a0-x4    + margin 10 ps, hold floor 10 ps, end            setup -0.7 ps at 2, behind an
             registers too (147 cells)                        RVT port buffer
top-a0-x5    + LVT where SLVT does not fit (6 ps floor);      setup +10.2 ps; hold -13.3 ps at
             clock gates within 80 um (six moved 13 to       SS at word_ready, -3.4 ps at FF
             19 ps later)                                     at word[127]
top-a0-so6   + a swap leaving under 3 ps of hold goes back;   whole run, below
             gates moved later keep 15 ps of hold (commit
             88bc2ac): 158 cells swapped, none back, no gate
             moved
============ ================================================ ==============================

The x5 hold misses came from the slow corner's gain: an RVT-to-SLVT swap
gains about twice as much at the slow corner as at the fast one, and the
request paths' hold binds at the slow corner too, so a floor judged for
the fast corner let word_ready's hold go under. Checking each swap's hold
after it, at both corners, removed them.

The layout of run so6 is layout run top-a0-r19: the ECO stage of commit
88bc2ac on the routed database of run top-a0-so5's flow, on the pipe of
run pipe-a0-so9.

.. code-block:: text

   eco_hold_trim: 166 hold buffers out, 2 clock buffers in, 0 drivers sized up, 8 cells moved,
                  2 partition outputs buffered, 314 scan inputs buffered, 0 clock gates moved
   eco_hold_trim: 158 cells on the last misses take a faster threshold voltage, 0 went back for hold

3. Whole run top-a0-so6
=======================

.. code-block:: none

   signoff run signoff/ktex_top.toml -j 6 -D variant=a0 -D build=build --out build/signoff/ktex_top-a0 --record

.. code-block:: text

   SIGNOFF PASS ktex_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS       0.007541 ns (at least 0), req_data[440] to u_request.req_ready$_DFF_P_/D
   hold/func/FF        0.0053 ns (at least 0), fill_valid to u_fill.beat_valid$_DFF_P_/D
   port_skew/func/SS/clk_core  0.029978 ns (at most 0.03448), u_request.word[127]$_DFFE_PP_/CLK; 0 of 1052 over
   slew/func/TT        45.125 ps (at most 60), u_request.req_ready$_DFF_P_/CLK; 0 of 16026 pins over
   drop/VDD            1.1523 % (at most 1.5);  drop/VSS 1.2366 %
   figures: setup_slack_ns=0.007541 hold_slack_ns=0.001935 power_mw=523.27 wire_length_um=8.8201e+05

Every check passes, DRC, LVS and the levels check among them; the levels
check reads the A0 pipe's whole run pipe-a0-so9 (SIGNOFF PASS, 28 checks,
commit 87cbd0c) on the same pipe GDS.

================================ ============== ============== ==============
Figure, sign-off command         top-a0-so5     top-a0-x4      top-a0-so6
================================ ============== ============== ==============
Setup, worst corner              -8.4 ps at 5   -0.7 ps at 2   +7.5 ps
Hold, worst corner               -2.5 ps at 1   +1.7 ps        +1.9 ps
Port registers from the mean     33.7 ps        not read       30.0 ps
Clock-pin slew, typical          54.4 ps        not read       45.1 ps
Checks passed                    26             -              29 (PASS)
================================ ============== ============== ==============

A first whole run of the same layout at commit b762e13 was stopped after
its slack check, which read 36 of 37 items: everything passed but the
pending row for the A0 top's slack, under which nothing failed any more.
The row was removed (commit b95f5b6) and the run started again.

.. ===========================================================================
.. top-a0-so5.rst : A0 top with the ECO judged per corner, runs r13 to so5
.. ===========================================================================

==========================================================================
Runs top-a0-r13, r14 and so5: the A0 top's ECO judged as sign-off judges
==========================================================================

1. Cause
========

Run top-a0-so4 left setup at -37.1 ps, hold at -4.7 ps and one clock pin
at 66.1 ps of slew. Three causes were read from its reports and from the
project's timing probe on its layout:

- The ECO times the routed top with both corners in one session. The port
  budgets then count from one reference register for both corners, where
  sign-off picks one for each, and the ECO kept hold buffers that sign-off
  shows could go. req_data[259] reached its register through seven of
  them, missing setup by 33.6 ps with 71.5 ps of hold left at the fast
  corner.
- After the move, the worst path into req_ready came from the credit
  registers 100 um away, through a BUFx2 hold buffer that drove the whole
  distance (73.5 ps, with a 110 ps edge into the next gate).
- The moved registers took the clock net nearest the mean arrival within
  60 um, whose driver stood 60 um away: 66.1 ps of slew at word_ready.

2. Fix
======

- flow/common/corner_slack.tcl writes the setup, hold and delay of every
  hold buffer from a session with one corner, once for each corner, and
  the ECO judges the hold buffers from those tables (commit a9dba91).
- A hold buffer that feeds a moved gate from further than 25 um is sized
  up to a BUFx6f of its threshold voltage where it must stay.
- The moved registers take a clock net within 40 um whose arrival is within
  15 ps of the mean, the one whose driver stands nearest.
- A repeater just before the hop goes with the moved gates, and hold
  buffers within 10 ps of setup count as missing it, the difference seen
  between the flow's extraction and sign-off's (commit ce8e9c5).

3. Results
==========

Run r13 is sign-off's slack, electrical and clocks checks on the layout of
commit a9dba91, stopped once slack was read so that the next layout could
be built. Run r14 is the same on commit ce8e9c5, stopped during clocks,
and run so5 is the whole run on that layout.

.. code-block:: text

   eco_hold_trim: 151 hold buffers out, 2 clock buffers in, 0 drivers sized up, 8 cells moved,
                  4 partition outputs buffered, 252 scan inputs buffered
   SIGNOFF FAIL ktex_top-a0 (not signed off): 26 passed; failed: electrical; open: drc, slack
   setup/func/SS -0.008352 ns, req_data[440] to u_request.tokens_left[2]$_DFFE_PP_/D; 5 of 34892 endpoints miss, by 0.01973 ns in all
   hold/func/SS -0.002529 ns, req_data[443] to u_request.word_ready$_DFF_P_/D; 1 of 34898 endpoints miss
   slew/func/TT 54.381 ps (at most 60), u_request.req_ready$_DFF_P_/CLK; 0 of 16026 pins over
   port_skew/func/SS/clk_core 0.033744 ns (at most 0.03448), u_request.word[127]$_DFFE_PP_/CLK; 0 of 1052 port registers over
   pending/* nothing fails under the pending row ktex_top:electrical: remove the row

================================ ============ ============ ============ ============
Figure, sign-off command         so4          r13          r14          so5
================================ ============ ============ ============ ============
Setup, slow corner               -37.1 ps     -6.1 ps      -8.4 ps      -8.4 ps
Ends missing setup, TNS          10, -137 ps  6, -24.6 ps  5, -19.7 ps  5, -19.7 ps
Hold, worst corner               -4.7 ps      passes       -2.5 ps      -2.5 ps
Clock-pin slew, typical          66.1 ps      not read     not read     54.4 ps
Checks passed                    25           -            -            26
================================ ============ ============ ============ ============

The electrical check failed only on its stale pending row, which is gone.
The ten latch-up markers of run so4 stand again, at the same places; they
are the subject of runs/top-a0-r15.rst.

4. What is left
===============

The five setup ends are the ready decision's registers and the request
word's registers behind hold buffers, and the hold end is word_ready from
req_data[443]. Each lies within the 5 to 10 ps by which the flow's
extraction and sign-off's differ on these paths (word[408] read +0.2 ps in
the flow and -5.3 ps at sign-off in run r13), so the ECO cannot see them.
Between r13 and r14 the repeater's removal gained req_ready 3 ps, while
tokens_left lost about as much: the header's first buffer on its path
(rebuffer790) drove five loads in r14 against four in r13. The setup and hold windows of the ready decision's header paths
overlap by these few picoseconds at the slow corner.

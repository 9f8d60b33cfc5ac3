.. ===========================================================================
.. layouts-s10.rst : both revisions laid out again after the regression
.. ===========================================================================

=====================================================================
Layouts s10: the upper pixel's compare in the decision stage, and the tops
=====================================================================

The layouts of the three repairs (runs/layouts-s9.rst) lost targets that
the layouts before them had met: the A0 top's setup, the port register
skew of both tops and the B0 pipe's SLVT share. The runs below are in the
order in which they were made; runs/runs.csv holds a line for each. Slack
figures marked "layout session" come from the flow's own extraction, which
reads the top's wires some 15% heavier than sign-off (runs/eco-a0-x1.rst);
the others are sign-off's.

1. Pipes
========

The upper pixel's own tag compare moved from the lookup cycle to the
decision stage (commit 3634df5), and the pipe flow went back to a setup
margin of 10 ps.

============= ============================================================
Run           Result
============= ============================================================
pipe-a0-s10a  views' minimum period of ``clk_core`` 681.2 ps (the compare
              in the lookup cycle gave 693.6 ps at this margin); 53,753
              routed cells, 29.4% SLVT
pipe-b0-s10a  views' minimum period 684.2 ps; 35.9% SLVT (19,799 of
              55,088 cells)
pipe-b0-s10b  the ECO's threshold-voltage step (commit a2dce41): 1,620
              SLVT cells with at least 101.5 ps of setup slack to LVT,
              33.0% SLVT (18,179), the layout session's worst setup and
              hold unchanged at 1.80 ps; minimum period 684.2 ps
pipe-a0-so12  whole sign-off run: SIGNOFF PASS, 28 checks; setup
              +13.6 ps, hold +1.3 ps at the slow corner; port register
              skew 20.3 ps; mutants 30 of 30 and 18 of 20
pipe-b0-so11  whole sign-off run: SIGNOFF PASS, 29 checks, frozen among
              them; setup +0.2 ps, hold +4.2 ps; port register skew
              26.2 ps; mutants 30 of 30 and 18 of 20
============= ============================================================

The pipes' own checks on these layouts (routed layout gate, proof of the
final netlist, scan shift, four-state reset) pass in both revisions.

2. Tops
=======

============= ============================================================
Run           Change and result
============= ============================================================
top-a0-s10a   request words and result registers without clock gates
              (commit fbc77aa): the ECO stopped on a register name with a
              bracket, which the database keeps escaped (mended in commit
              6aa79b5)
top-a0-s10b   the same, ECO mended: routed setup -28.6 ps before the ECO
              (u_gather.queue_pop[4], the spine's requests into u_pipe3,
              result outputs, request inputs), -28.8 ps after it (layout
              session); the ECO's move of the ready decision for a 22.1 ps
              miss at tokens_left[1] had left word_ready, which then
              selected the request words' multiplexers, 208 ps short
top-b0-s10a   the same netlist in B0: 40,708 overflows on the global
              routes after their repair, setup -327 ps there; stopped
top-a0-s10c   gates back (commit a95804a); the gates of port registers
              moved on the routed tree before the routed repair: 4 moved;
              an incremental routing of 5,725 nets followed and the routed
              top missed setup by 131 ps (layout session); stopped
top-a0-s10d   the gate moves on the global routes instead (commit
              0954fac): 12 gates moved, setup -4.1 ps on the global routes;
              after detailed routing -78.6 ps, and the routed repair's
              third round, which it kept for 955 fewer pins at their slew
              or load limits, left -262 ps (layout session); stopped at
              the ECO
top-b0-s10d   the same in B0: 17 gates moved; the global routes failed on
              congestion in the spine (GRT-0232), 1,867 nets across an
              edge of 1,851 tracks near (98, 152) um, mostly u_gather
top-a0-s10e   gates sized up first, moves within 15 um (commit 270d6d8):
              4 sized, 7 moved; setup -31.7 ps on the global routes and
              -133 ps routed (layout session); stopped
top-b0-s10e   the same in B0: 3 sized, 6 moved; the global routes failed
              on congestion as in top-b0-s10d, with a request input into
              u_request.word[284] 510 ps short after the repair there
============= ============================================================

The gate step went to flow/trials (commit cf61391), and both tops were laid
out again with the flow of commit a2dce41 and the ECO's fixes of commit
6aa79b5 (section 3).

3. Tops on the flow as before
=============================

Laid out again with the gates as synthesis gives them and the tree as
built, the tops on the new pipes ended their routed repair at -83.2 ps
(A0) and -73.5 ps (B0) in the layout session, where the same flow on the
pipes of runs/layouts-s9.rst had ended at -13.9 ps in A0. In A0 the
routed repair's rounds after the first two were all undone; the ECO then
moved the ready decision for a 20.2 ps miss at word_emits and left
word_ready 151 ps short at sign-off (top-a0-s10f, sign-off slack only).

============= ============================================================
Run           Change and result
============= ============================================================
top-a0-s10f   flow of commit a2dce41 with the ECO's fixes of commit
              6aa79b5: sign-off setup -151.4 ps at word_ready (5 ends),
              hold -2.1 ps at the fast corner (6 ends)
top-b0-s10f   the same in B0: the ECO left 94 routed ends short of hold,
              over the 20 it buffers; sign-off setup -32.7 ps at
              req_ready (15 ends) and hold -33.3 ps at 99 request inputs
top-a0-s10g   the ready decision moves only for a miss over 40 ps
              (commit 0a081aa): the ECO ends at setup -5.2 ps and hold
              +0.4 ps in its session; sign-off slack only run
              top-a0-s10g-slack: setup -0.6 ps at one end (req_data[443]
              to req_ready), hold -2.6 ps at six request inputs at the
              fast corner
top-b0-s10g   up to 150 routed ends take a hold cell: 77 cells among the
              request inputs, and the router left 2,523 shorts; the
              finish stopped on them (withdrawn, most back at 20)
top-b0-s10h   commit 0a081aa: as top-b0-s10f; sign-off slack only run
              top-b0-s10g-slack, on this layout: setup -32.7 ps, hold
              -33.3 ps
============= ============================================================

Where the sessions' figures and sign-off's part: the A0 ECO's session read
hold +0.4 ps where sign-off reads -2.6 ps at the same request inputs, and
setup -5.2 ps where sign-off reads -0.6 ps.

4. Whole runs
=============

============= ============================================================
Run           Result
============= ============================================================
pipe-a0-so12  SIGNOFF PASS, 28 checks (section 1)
pipe-b0-so11  SIGNOFF PASS, 29 checks (section 1)
top-a0-so9    A0 top of top-a0-s10g at commit 0a081aa: SIGNOFF OPEN, 27
              checks passed; slack open (setup -0.6 ps at one end, hold
              -2.6 ps at six request inputs at the fast corner); clocks
              open (port register skew 35.7 ps at the slow corner against
              34.5 ps, 9 of 1,052 registers, u_request.word[5]); mutants
              28 of 30 and 19 of 20; DRC, LVS, IR (1.33%), power (524.5 mW
              for the block) and every other check pass; 79 minutes
============= ============================================================

The B0 top of top-b0-s10h had no whole run: its sign-off slack run already
fails hold by 33.3 ps at 99 request inputs, and a whole run of about 80
minutes did not fit before this work had to land.

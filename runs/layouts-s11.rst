.. ===========================================================================
.. layouts-s11.rst : the tops' ECO mended on the layouts of runs s10
.. ===========================================================================

===================================================================
Layouts s11: the tops' ECO on the routed tops of runs s10g and s10h
===================================================================

The pipes and the tops' routed databases before the ECO are those of
runs/layouts-s10.rst (commit 0a081aa); only the top's ECO stage and the
finish after it ran again. Figures marked "ECO session" come from the
ECO's own timer on the extraction that sign-off uses; the others are
sign-off's. Every run below has a line in runs/runs.csv.

1. What the runs before showed
==============================

Diagnostic sessions on the routed tops before the ECO (scripts not kept;
they read the databases and the ECO's extraction and wrote nothing):

- B0's hold misses at 99 request inputs (-33.3 ps at the fast corner, run
  top-b0-s10g-slack) came from the ECO. It moved six request word clock
  gates (``u_request.clockgate$_1``, ``$_2``, ``$_3``, ``$_4``, ``$_19``,
  ``$_20``) onto ``clknet_leaf_27_clk_core``, 66 to 79 um away, timed at
  13 to 14 ps earlier before the new wire existed. Routed, that leaf drove
  34 loads over 226 um of wire, its far gates took about 50 ps more at the
  fast corner, and their registers stood 85 ps after sign-off's mean at the
  slow one. The same slowed the leaf's other branches, among them the
  ``preq_data`` registers whose paths into ``u_pipe2`` and ``u_pipe3``
  missed setup by up to 30.4 ps.
- A0's late gates (``$_1``, ``$_8``, ``$_14``, ``$_26``, 27 to 36 ps after
  the mean) drove 23 to 39 um of routed wire to buffers 5 to 13 um away,
  the router's detours in the spine. ``$_1`` drove 4.6 fF with a 74 ps
  edge and 56 ps of delay into an LVT BUFx4, which took 58 ps; a gate
  beside its buffer takes about 23 ps.
- B0's request word gates have short wires to their buffers, but their
  leaf nets reach them 34 to 47 ps before the mean, where A0's reach them
  80 to 95 ps before it; the tree balances the gates' clock pins against
  the registers and leaves out the gate and its buffer.
- The request inputs of the late groups carry up to four BUFx4 hold
  buffers, placed by the repairs for the late clocks; with them the data
  inputs were 13 to 16 ps from setup, which is why every earlier clock
  for these groups was refused.

2. Runs
=======

============= ============================================================
Run           Change and result
============= ============================================================
top-a0-s11a   and top-b0-s11a: commit ea3647d's first form: gate retaps within 30 um; after
              routing, a late gate and every buffer of its branch to SLVT;
              routed ends within 3 ps of hold take a buffer. A0: ``$_8``
              kept (35.5 to -3.4 ps), ``$_1`` and ``$_14`` undone for
              their inputs' setup. B0: 9 branches kept, most undone for
              inputs
top-x-s11b    commit ea3647d: the subset of the branch's cells that brings
              the registers nearest the mean within the floors. A0
              (ECO session): ``$_1`` 35.1 to 7.9 ps (gate alone), ``$_8``
              35.5 to -3.4 ps, ``$_14`` 27.1 to 16.4 ps; setup +10.3 ps,
              hold +3.7 ps. Sign-off slack run top-a0-s11b-slack: setup
              +13.1 ps, hold +0.3 ps, every item passed. B0: 19 branches;
              top-b0-s11b-slack: hold +0.2 ps, setup -30.8 ps at
              ``req_ready`` and four ``preq_data`` paths into the pipes
              (7 ends)
top-b0-s11c   B0 only: a partition data input that misses setup has the
              buffers with edges over 50 ps on its late paths made
              BUFx12f (10 buffers), and a request register takes a clock
              buffer where its hold keeps 20 ps rather than 25
              (``req_ready``). top-b0-s11c-slack: setup -2.7 ps at
              ``req_ready`` alone, hold +3.0 ps
top-b0-s11d   B0 only: a late gate's subset may take hold buffers out of
              its registers' inputs, nearest the pin first, where each
              corner's hold keeps 8 ps (57 out; every gate within 27.2 ps
              in the ECO session); and gates of drive strength 1 and
              buffers over 40 ps on the late paths of clock-buffered
              registers one size up. top-b0-s11d-slack: setup -33.8 ps at
              ``req_ready`` (the larger INVx2, OR3x2, AO221x2 and BUFx5 were
              slower) and hold -8.6 ps at the slow corner at
              ``word[270]``, whose hold buffers had been chosen before the
              trimmed nets were routed. top-b0-s11d-clocks: port register
              skew 34.6 ps at ``word_ready`` alone (1 of 1,052); every
              request word group within the limit
top-b0-s11e   the sizing withdrawn; the trimmed nets are routed and
              extracted before the threshold-voltage step and the hold
              round. top-b0-s11e-slack: setup -2.5 ps at ``req_ready``,
              hold +2.3 ps
top-b0-s11f   a clock-buffered register that misses by more than 30 ps
              has buffers with edges over 40 ps on its late paths made
              BUFx12f (4 buffers, two of them on ``req_ready``'s paths).
              top-b0-s11f-slack: setup +0.5 ps, hold +0.8 ps, every item
              passed. top-b0-s11f-clocks: 15 of 16 items; port register
              skew 34.7 ps at ``word_ready`` (limit 34.48 ps, 1 of 1,052);
              ``req_ready`` beside it 33.7 ps, with 3.7 ps of setup; every
              request word group within the limit
top-b0-s11g   B0's port registers take an RVT BUFx3 as their clock buffer
              in place of the BUFx2 (3 to 4 ps less at the slow corner,
              from the platform's Liberty). top-b0-s11g-slack: setup
              -8.3 ps at ``req_ready`` and hold -0.2 ps at ``word[220]`` at
              the slow corner; withdrawn, and the ECO went back to the
              script of top-b0-s11f (commit 8a4d3b1), whose stage hash it
              matches; top-b0-s11f was laid out again from it
============= ============================================================

The ECO sessions read these registers' clocks about 8% further from the
mean than sign-off does (``req_ready`` 37.5 and ``word_ready`` 38.6 ps
against 33.7 and 34.7 ps) and their setup about 20 ps better (24.7 and
27.5 ps against 3.7 and 6.4 ps), so they cannot tell the two apart at the
precision that word_ready's 0.2 ps needs. A rule that took a clock-buffered
port register's buffer to SLVT above 32 ps in the session was written and
not run, since the session put both registers over it.

The A0 top's ECO, run again with the script of commit 8a4d3b1 (and before
that with the script of top-b0-s11g), gave the DEF, GDS, netlist and
database of top-a0-s11b byte for byte: the steps added after commit
ea3647d make no change there.

3. Whole runs
=============

============= ============================================================
Run           Result
============= ============================================================
top-a0-so10   A0 top of top-a0-s11b (commit ea3647d, the pipe of
              pipe-a0-s10a): SIGNOFF PASS, 29 checks; setup +13.1 ps,
              hold +0.3 ps at the fast corner; port register skew 27.4 ps
              at the slow corner (u_gather.res_data[459]); clock slew at
              the typical corner 54.3 ps; IR 1.32%; power 524.5 mW for the
              block; mutants 28 of 30 and 19 of 20; DRC, LVS and every
              other check pass; 80 minutes
top-b0-so9    B0 top of top-b0-s11f (commit 8a4d3b1, the pipe of
              pipe-b0-s10b): SIGNOFF FAIL, 28 checks passed, slack (setup
              +0.5 ps, hold +0.8 ps), frozen, DRC and LVS among them; ir
              fails: 1.583% on VSS at clkbuf_leaf_27_clk_core (75.06,
              164.7), against 1.5%; clocks open: port register skew 34.7 ps
              at word_ready (1 of 1,052); mutants 28 of 30 and 19 of 20;
              power 528.5 mW for the block; 85 minutes. The ir row went
              into the pending list after this run
============= ============================================================

4. Own checks
=============

Runs checks-a0-8, checks-b0-8 and pins-b0-8 ran every check to its end on
these layouts, each target in a make call of its own: scan timing, the
routed layout gate, the final netlists' proofs, scan shift and the
four-state reset pass in both revisions; flat timing, the clock trees and
static IR fail, with the figures of the README's table and of the pending
list; 1,380 of 1,380 B0 pins match A0's. Against the s10 layouts (runs
checks-a0-7 and checks-b0-7): A0's flat setup now passes (+4.6 ps against
-10.9 ps) and its fast-corner hold is -7.0 ps against -10.3 ps; B0's top
to pipe setup is +1.1 ps against -30.2 ps and its inputs' hold -25.4 and
-10.9 ps against -36.6 and -47.5 ps; the tops' clock trees have 85 (A0)
and 53 (B0) pins over 60 ps at the slow corner, against 116 and 79; the B0
top's share of the stack is 1.721% against 1.933%; the A0 stack and B0
stack are unchanged.

.. ===========================================================================
.. layouts-s14.rst : tree slew, pipe taps and port edges, tried and withdrawn
.. ===========================================================================

===========================================================================
Layouts s14: the own checks' losses traced, three mends tried and withdrawn
===========================================================================

The own checks of the tops fail where they passed, or failed by less, at
commit 8e4e788: the A0 top's tree slew at the slow corner, flat timing at
the B0 top's ports and at the A0 top's inputs at the fast corner, and the
B0 stack. Both revisions were first built again from an empty build
folder at commit f5c3d50 (run rebuild-s14), and ``make flat-timing`` and
``make clock-trees`` repeated the README's figures on them.

1. Causes
=========

Clock slew. Of the 85 A0 tree pins over 60 ps at the slow corner, 59 are
the loads of five leaf buffers of BUFx2, and a few more the outputs and
loads of clock gates of drive 1. These drivers' own edges are 60 to 90 ps.
The rest hang on trunk nets of 100 to 250 um on M6 and M7, whose BUFx24
drivers have edges of 25 to 35 ps and whose far loads read 62 to 92 ps
through the wire alone:

::

    net                         driver              own edge  far load
    clknet_4_0_0_clk_core       BUFx24 SLVT          30.2 ps   92.2 ps  clkbuf_5_0_0_clk_core/A, 112 um west
    clknet_7_1_0_clk_fabric     BUFx24 SLVT          25.5 ps   89.7 ps  clkbuf_8_3__f_clk_fabric/A
    u_request._1002_            ICGx1 RVT            89.1 ps   89.3 ps  clkbuf_0_u_request__1002_/A
    clknet_leaf_136_clk_core    BUFx2 SLVT           76.3 ps   77.2 ps  10 registers

The tree's repair on the routed layout (-max_slew 50) kept its rounds by
their timing and left clk_core at 83.4 ps in its own reading.

Flat timing of the B0 ports. The flat run counts port budgets from the
register nearest the mean arrival over all registers, 81,273 of them, of
which 66,150 lie in the pipes. In the B0 flat run at the slow corner the
top's registers average 606.7 ps and the pipes' 560.8 to 587.7 ps, 579.3 ps
over all; in A0 the top's average 514.5 ps and all 524.0 ps. At the B0
tree step the clock pins of u_pipe0, 1, 4 and 5 stood about 37 ps before
their aim of 272.0 ps, and the tap step only moves pins that are late:

::

    pipe_clock_taps: u_pipe0/clk_core at 234.4 ps, aim 272.0 ps, kept
    pipe_clock_taps: u_pipe4/clk_core at 234.3 ps, aim 272.0 ps, kept

The B0 flat run's worst output, res_data[393], reads -10.5 ps with the
top alone on the project's own parasitics (sign-off's extraction passes
it): a BUFx2 drives its 24 fF port wire with a 197 ps edge. Its reference
register in the flat run stands 44.4 ps earlier, reconvergence pessimism
included, than in the top's own run, which makes the -54.9 ps.

2. Runs
=======

One change went into both tops at once (commit f5c3d50 with
``flow/trials/clock_alignment.patch``): the tap step also moves an early
pipe clock pin to a later tree net within reach, and the top's ECO gained
two steps ahead of its routing, a clock driver whose loads read over
55 ps at the slow corner sized up where its own edge is slow and else a
repeater of its cell halfway to its far loads, and an output port's driver
sized up where the port's edge exceeds 100 ps.

============= ============================================================
Run           Result
============= ============================================================
top-a0-s14a   The A0 tree step came out as before (no early pin). The ECO
              sized 30 clock drivers, put 8 repeaters on trunk nets and
              sized 584 output port drivers. Its own session ended at
              setup +10.2 ps and hold -20.1 ps, with 220 routed ends short
              of hold, over the 20 that its last step buffers. Clock
              trees at the slow corner: 14 pins over 60 ps, worst 97.6 ps
              at clkbuf_3_1__f_clk_fabric/A, whose net's two far loads on
              opposite sides of the driver took one repeater beside it.
              Flat: slow corner setup +14.3 ps, hold +0.8 ps; fast corner
              hold -52.6 ps at the inputs and -11.4 ps from pipe to top.
              Withdrawn
top-b0-s14a   At the tree step u_pipe1 and u_pipe5 moved to a later net
              (268.1 and 269.0 ps); u_pipe0 and u_pipe4 found no nearer
              net within 60 um and stayed at 232 ps. The routed layout
              read setup -102.0 ps and hold -140.0 ps in the routing
              stage's last report, and the ECO ended at setup -321.5 ps
              and hold -49.6 ps. Withdrawn without checks
============= ============================================================

The repeaters and sized drivers moved the arrival of whole subtrees (the
A0 ECO session's mean register arrival went from 550.9 to 612.6 ps), and
hold between them was lost faster than the last step could mend. Both
builds went back to commit f5c3d50's flow, and the layouts of that commit
were built again (run rebuild-s14b, below).

Two more forms of the slew step then ran on the A0 ECO stage alone, on the
routed A0 top of commit f5c3d50 in a folder of their own, without the
port and tap steps (``flow/trials/clock_slew_hold.patch``):

============= ============================================================
Run           Result
============= ============================================================
top-a0-s14b   Trunk nets take a rule of twice the width and spacing on M2
              to M7 in place of repeaters; 30 drivers sized. ECO session:
              setup +11.1 ps, hold -15.2 ps, 200 routed ends short of
              hold, 149 of them from req_data into u_request. Withdrawn
top-a0-s14c   As s14b, but a driver is sized only where every register
              below it keeps 15 ps of hold (12 sized, 18 kept). ECO
              session: setup +8.0 ps, hold -3.1 ps at 72 ends; the mean
              register arrival came 22.0 ps later. Clock trees: 19 pins
              over 60 ps at the slow corner and 11 at the typical and
              fast ones, but the widened trunks read worse, 165.3 ps at
              clkbuf_5_0_0_clk_core/A. Withdrawn
============= ============================================================

What the trials show: sizing the weak leaf buffers and gates removes most
of the pins over the limit (85 to 14 or 19 at the slow corner); the trunk
nets need their far loads split off without moving the arrival of what
lies below them, since the port budgets follow the mean register arrival
and the request inputs keep only 3 to 4 ps of hold; the rule of twice the
width made the trunks slower here, not faster. A pipe tap step with delay
cells for early pins that find no later net within reach was written but
not run.

3. The layouts of commit f5c3d50
================================

Run rebuild-s14b built both tops again at commit f5c3d50 after the
trials. The B0 top's parasitics stage of the own checks found its inputs
unchanged against the first build of this work, so that database is the
same byte for byte, and every own check below repeats the figures of the
first build.

Runs checks-a0-9 and checks-b0-10 ran every own check, each target in a
make call of its own, on these layouts, the tops after the via change
among them:

===================== ============================== ==============================
Check                 A0 (checks-a0-9)               B0 (checks-b0-10)
===================== ============================== ==============================
check-routed          pipe and top pass              pipe and top pass
equiv-final           pipe and top equivalent        pipe and top equivalent
scan-shift            pipe 4 of 4, top 8 of 8        the same
reset (four-state)    pipe and top pass              pipe and top pass
scan-timing           pass: pipe 11,686 and top      pass, the same counts
                      16,858 ends timed in shift
flat-timing           fail: the top's inputs' hold   fail: outputs' setup -54.9 ps,
                      -7.0 ps at the fast corner;    inputs' hold -24.4 ps (slow)
                      setup passes (+4.6 ps at the   and -11.7 ps (fast); top to
                      inputs, top to pipe +65.8 ps,  pipe +1.8 ps, pipe to top
                      pipe to top +19.5 ps)          +26.4 ps
clock-trees           fail: top 85, 7 and 6 pins     fail: top 54, 5 and 5 pins
                      over 60 ps (slow, typical,     over, worst 75.0 ps at
                      fast), worst 92.2 ps at        clkbuf_leaf_0_clk_core/A;
                      clkbuf_5_0_0_clk_core/A;       the pipe passes
                      the pipe passes
layout-figures        pass: SLVT pipe 29.4%, top     pass: SLVT pipe 33.0%, top
                      7.9%, block 26.7%              12.5%, block 30.4%
ir                    fail: stack 1.355% on VSS at   fail: stack 4.802% on VDD at
                      u_pipe4; the top's share       u_pipe5's high view SRAM; the
                      1.577% on VDD                  pipe's share 4.269%, the
                                                     top's 1.453% on VSS
via enclosure         0 markers, top and pipe        0 markers, top and pipe
===================== ============================== ==============================

``make compare-pins`` (pins-b0-10): 1,380 of 1,380 B0 pins match A0's;
``make compare-pins-bad`` fails on both planted faults, as it must. The
via change moved the B0 top's share of the stack from 1.445% to 1.453% on
VSS; every other figure equals that of checks-a0-8 and checks-b0-9.

4. The B0 top's whole run
=========================

top-b0-so11 ran every check on the B0 top of commit f5c3d50, the first
whole run on that top since its via change, and took about 120 minutes:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  levels       0 of 1 items passed, 0 s
            fail ktex_pipe: build/signoff/pipe-b0-so14/report.json says PARTIAL
    SIGNOFF FAIL ktex_top-b0 (not signed off): 29 passed; failed: levels

Setup +0.5 ps and hold +3.0 ps, port register skew 34.1 ps at
u_request.req_ready (limit 34.48 ps), static drop 1.42% on VSS and 1.05%
on VDD, DRC clean over 336 of the die's 1,680 windows with the project's
via deck over the whole die, LVS clean, mutants 28 of 30 and 19 of 20,
coverage 99.9% and 99.1%. The pipe runs pipe-a0-so14 and pipe-b0-so14 had
run DRC and LVS alone on the rebuilt pipes, both pass, for the tops'
levels check, which wants a whole run that says PASS. The pipe's whole run
was not made again. With levels failed, the run counted no pipe power, and
the power_mw line that it wrote into runs/signoff.csv (28.405) is the
top's alone, against 528.496 for the block in top-b0-so10.

5. Not done
===========

No layout that mends the own checks' figures was made, so the figures of
the README's table stay those of the layouts of commit 727c3f3, which this
commit builds unchanged. The B0 stack was not worked on: the pipe's share
of 4.269% at the high view SRAM is the pipe's, and the top's share there
changes only with the top's grid or the pipe's.

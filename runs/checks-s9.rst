.. ===========================================================================
.. checks-s9.rst : the project's own checks on the s9 layouts
.. ===========================================================================

==================================================
Runs checks-a0-6, checks-b0-6 and pins-b0-6
==================================================

The project's own checks ran on the layouts of runs top-a0-s9f,
pipe-a0-so11, top-b0-s9f and pipe-b0-so10 (flow of commit 623c677), each
target in a make call of its own, as ``make signoff`` runs them. The
results are listed below.

===================== ============================== ==============================
Check                 A0 (checks-a0-6)               B0 (checks-b0-6)
===================== ============================== ==============================
scan-timing           pass: pipe 11,554 and top      pass, the same counts
                      16,858 ends, all timed in
                      shift, none in func
check-routed          pipe and top pass              pipe and top pass
equiv-final           pipe and top equivalent        pipe and top equivalent
scan-shift            pipe and top pass              pipe and top pass
reset (four-state)    pipe and top pass              pipe and top pass
flat-timing           fail: top to pipe setup        fail: the top's inputs' hold
                      -7.2 ps (slow), the top's      -3.4 ps, pipe to top hold
                      inputs' hold -7.3 ps (fast);   -2.2 ps, outputs' setup
                      shift passes at the slow       -1.8 ps (slow); the fast
                      corner                         corner passes
clock-trees           fail: top 59, 8 and 5 pins     fail: top 28, 1 and 1 pins
                      over 60 ps (slow, typical,     over, worst 84.3 ps; pipe 2
                      fast), worst 95.7 ps; pipe     pins at the slow corner, worst
                      passes                         63.2 ps
layout-figures        pass: SLVT 28.7% of the        fail: the pipe's SLVT share
                      block, channels 11.664 um      36.0%, over 35%; the top and
                                                     the channels were not reached
ir (stack)            fail: stack 2.257% (limit      fail: stack 4.799%, pipe
                      3%), pipe share 2.247% and     4.269%, top 1.858% on VDD
                      top 1.644% on VDD (1.5% each)
===================== ============================== ==============================

The A0 stack check's worst point in the pipe moved from the high view SRAM
(1.172% for the stack in run checks-a0-5) to ``u_bilinear._12540_`` at
(118.39, 68.31) in u_pipe4's frame, by the pipe's east edge, at 14.2 mV.
The cause was not traced; the sign-off analysis of the pipe reads 0.25%.

``make compare-pins`` on the two tops (run pins-b0-6) finds 1,380 of 1,380
pins in place or order, and ``make compare-pins-bad`` fails on both
planted faults, as it must.

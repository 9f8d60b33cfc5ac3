.. ===========================================================================
.. checks-s10.rst : the project's own checks on the s10 layouts
.. ===========================================================================

==================================================
Runs checks-a0-7, checks-b0-7 and pins-b0-7
==================================================

The project's own checks ran on the layouts of runs top-a0-s10g,
pipe-a0-s10a, top-b0-s10h and pipe-b0-s10b (commit 0a081aa), each target
in a make call of its own, as ``make signoff`` runs them. Every check ran
to its end in both revisions.

===================== ============================== ==============================
Check                 A0 (checks-a0-7)               B0 (checks-b0-7)
===================== ============================== ==============================
scan-timing           pass: pipe 11,686 and top      pass, the same counts
                      16,858 ends, all timed in
                      shift, none in func
check-routed          pipe and top pass              pipe and top pass
equiv-final           pipe and top equivalent        pipe and top equivalent
scan-shift            pipe 4 of 4 and top 8 of 8     the same
                      chains pass
reset (four-state)    pipe and top pass              pipe and top pass
flat-timing           fail: the top's inputs' setup  fail: outputs' setup -66.7 ps,
                      -10.9 ps (slow) and hold       top to pipe -30.2 ps, the
                      -10.3 ps (fast); top to pipe   top's inputs' hold -36.6 ps
                      +65.5 ps, pipe to top          (slow) and -47.5 ps (fast);
                      +19.5 ps, inside the pipes     inside the pipes passes
                      +14.3 ps; shift passes at the
                      slow corner
clock-trees           fail: top 116, 12 and 10 pins  fail: top 79, 25 and 16 pins
                      over 60 ps (slow, typical,     over, worst 94.8 ps at
                      fast), worst 92.2 ps at        clkbuf_leaf_124_clk_core/A;
                      clkbuf_5_0_0_clk_core/A; the   the pipe passes
                      pipe passes
layout-figures        pass: SLVT pipe 29.4%, top     pass: SLVT pipe 33.0%, top
                      7.8%, block 26.7%; pipe 64.0%  12.0%, block 30.4%; pipe
                      of the core; channels 11.664   69.4% of the core; channels
                      um, spine 11.880 um            11.664 um, spine 11.880 um
ir                    fail: stack 1.355% on VSS at   fail: stack 4.802% on VDD at
                      u_pipe4, the pipe's share      u_pipe4 and u_pipe5's high
                      1.186%, the top's 1.577% on    view SRAM; the pipe's share
                      VDD (limit 1.5%)               4.269%, the top's 1.933% on
                                                     VSS
===================== ============================== ==============================

``make compare-pins`` (pins-b0-7): 1,380 of 1,380 pins of the B0 top match
A0's, and ``make compare-pins-bad`` fails on both planted faults, as it
must.

Against the checks of the layouts at commit 8e4e788, as issue 23 lists
them: the A0 stack and the pipe's share are back within their limits;
the A0 top's share (1.577%) was not listed there; the B0 stack is
0.013 points worse; the A0 flat run's top-to-pipe setup is better
(+65.5 ps against +56.6 ps) and its hold at the top's inputs worse
(-10.3 ps against -6.3 ps); B0's flat hold, which passed, now fails; both
tops' clock trees have more pins over 60 ps.

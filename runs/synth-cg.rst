.. ===========================================================================
.. synth-cg.rst : clock gating and the choice of P
.. ===========================================================================

=====================================================
Run synth-cg: clock gating in synthesis and P
=====================================================

1. Cause
========

Runs pipe-s1, top-s1 and pipe-p1s synthesized every register enable as a
hold multiplexer. The block then counted 6 x 54,178 + 52,453 = 377,521
cells at P = 2 and 6 x 39,074 + 52,429 = 286,873 at P = 1, so P = 1 looked
nearer to the plan's 300,000. Clock gating is one of the specification's
targets, and the result queues and wait queues are wide registers behind a
few enables, so a large share of those cells were multiplexers that a clock
gate replaces.

2. Runs
=======

Both levels were synthesized again from the same RTL with clock gates of
the kit (ICGx1_ASAP7_75t_R, test enable on ``scan_en``) inferred on
enables. A first run gated sets of any size and gave 1,222 gates in one
pipe, most of them on five or six bits. That many gated branches would cost
skew in the clock tree, so the second run gates only sets of 16 bits or
more. Cells are counted with the clock gates and without the SRAMs. Slack
is the synthesis estimate before any buffering, and the enable nets of the
gates had not been buffered yet, so it is not a timing result.

======================== ======= ======== ========= ========== ========
Level and setting        P       Cells    Registers Area (um2) Gates
======================== ======= ======== ========= ========== ========
pipe, no gating          2       54,178   10,378    10,249.7   0
pipe, no gating          1       39,074   n/a       8,184.8    0
pipe, gating any size    2       43,564   10,562    9,386.6    1,222
pipe, gating any size    1       30,376   9,444     7,639.9    n/a
pipe, gating 16 bits     2       43,428   10,562    9,236.6    482
top, no gating           n/a     52,453   n/a       7,836.6    0
top, gating any size     n/a     28,979   15,596    6,323.4    669
top, gating 16 bits      n/a     28,074   15,596    5,991.8    226
======================== ======= ======== ========= ========== ========

3. Decision
===========

With gates on sets of 16 bits or more, the block counts 6 x 43,428 +
28,074 = 288,642 cells at P = 2, 3.8% under the plan's 300,000, and the
pipe is 3.5% under its 45,000. At P = 1 the pipe would be about 30,000 and
the block about 210,000. P therefore stays at 2, and the synthesis script
infers clock gates on sets of at least 16 bits.

Not checked here: timing with buffered enables, which placement judges, and
the registers of the P = 1 top, which were not reported.

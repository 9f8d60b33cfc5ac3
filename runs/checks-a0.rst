.. ===========================================================================
.. checks-a0.rst : the project's own checks on the routed A0 levels
.. ===========================================================================

===================================================
Run checks-a0: own checks on the routed A0 levels
===================================================

1. Setup
========

The checks ran on the routed A0 pipe of run pipe-a0-so1 and the routed A0
top of run top-a0-so1, both from the flow of commit 3332a77, with
``make scan-shift-top reset-top scan-shift-pipe reset-pipe layout-figures
clock-trees flat-timing ir VARIANT=a0``. The netlists were written from the
routed databases.

2. Results
==========

================================ ============================================= ======
Check                            Result                                        Verdict
================================ ============================================= ======
Scan shift, top                  8 chains, 81,888 flip-flops, longest 13,382,  pass
                                 every bit out as shifted in
Scan shift, pipe                 4 chains of 3,620, 3,621, 3,620 and 116       pass
Reset, four states, both levels  No control output unknown after each of       pass
                                 three orders of release
Layout figures                   SLVT 21.0% of the block's 364,368 cells;      pass
                                 channels 11.664 um, spine 11.880 um;
                                 pipe 62.9% of its core with macros
Clock trees, pipe                Slew within 60 ps at every corner and mode,   pass
                                 skew 43.1 ps at the core registers (SS)
Clock trees, top                 Slew up to 103 ps at SS and 93.5 ps at TT on  fail
                                 the top's tree, skew 112 ps at its registers
Flat timing, SS func             Setup -225 ps (inputs), -114 ps pipe to top,  fail
                                 -69 ps top to pipe; hold -48 ps at inputs
Flat timing, FF func             Hold -26 ps at inputs, -18 ps at outputs      fail
Static IR stack                  Pipe 2.75% VDD and 6.30% VSS, stack 3.25%     fail
                                 and 7.21% (limits 1.5% and 3%)
================================ ============================================= ======

Inside each pipe the flat run's register-to-register slack equals the pipe
timed alone (setup +1.8 ps, hold +22.2 ps at the core clock, SS), so the
six copies add no loss of their own. The flat misses lie on the paths
across the partition edge and from the top's ports.

The static IR stack feeds each pipe only where the top's M8 straps land on
its M5 pins, with the activity of the bench's workload. The worst node is
the view-table SRAMs at the pipe's port edge, fed over up to 8 um of M5
strap. The pipe's own sign-off run, which feeds it along its whole M5 pins,
reads 0.39%. The stack's figure counts both levels' worst drops at once,
which is an upper bound.

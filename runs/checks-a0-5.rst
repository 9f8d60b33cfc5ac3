.. ===========================================================================
.. checks-a0-5.rst : the project's own checks on the A0 layouts of run so6
.. ===========================================================================

======================================================================
Run checks-a0-5: own checks on the A0 layouts of runs top-a0-so6 and
pipe-a0-so9
======================================================================

The A0 top is the layout of the ECO with sign-off's parasitics, the
threshold-voltage step and the clock-gate step (commit 88bc2ac, layout
run top-a0-r19), on the pipe of run pipe-a0-so9. The flat run now takes
both levels' parasitics from OpenROAD's extractor with the cut
resistances (runs/eco-a0-x1.rst).

.. code-block:: none

   make -k flat-timing clock-trees ir scan-shift-top reset-top layout-figures VARIANT=a0

The first call stopped at the top's extraction: its DEF names the pipes,
whose abstract the extraction session had not read ("netlist component
(u_pipe2) is not defined", DEF parser error). The check failed as it
should; tools/checks.mk now hands the pipe's LEF to the top's
extraction, and flat-timing, clock-trees and ir ran again.

================================ ============================== ==============================
Check                            Run checks-a0-4 (layout r15)   This run (layout r19)
================================ ============================== ==============================
Flat timing, slow, func          -55.7 ps at res_data[72] out;  -65.4 ps at res_data[72] out;
                                 hold -37.3 ps at word_ready;   hold -26.0 ps on inputs;
                                 top -15.1 ps; pipe to top      top +14.1 ps, hold +12.4 ps;
                                 +9.8 ps, top to pipe +41.9 ps  pipe to top +53.9 ps, top to
                                                                pipe +56.6 ps; inside each
                                                                pipe +7.4 to +12.6 ps
Flat timing, fast                hold -13.0 ps                  hold -6.3 ps
Clock trees, top                 50 pins over 60 ps at SS,      fails: 37 pins over 60 ps at
                                 worst 90.6 ps                  SS, worst 83.8 ps at
                                                                clkbuf_2_0_0_clk_fabric/A;
                                                                7 at TT and FF
Clock trees, pipe                passes                         passes
Port registers from the mean, FF -22.4 to +18.5 ps              -22.6 to +16.4 ps
Static IR, stacked               1.17% of 3%                    1.172% of 3% (u_pipe1)
Static IR, top alone             1.718% VDD of its 1.5%         1.718% VDD at (402.46, 2.43)
Scan shift                       8 chains of the top pass       8 chains pass
Four-state reset                 passes                         passes in all three orders
SLVT share of the block          24.7%                          24.8% (limit 35%)
================================ ============================== ==============================

What changed, and what is left:

- With both levels extracted as sign-off extracts them, every path inside
  the top and every crossing between top and pipes passes flat at the slow
  and fast corners, and each pipe's inside paths lose at most 5.2 ps
  against the pipe alone. That is item 2 of the A0 closure for the crossing
  paths.
- The flat run still fails on the top's own ports: setup -65.4 ps at the
  res_data[72] output and hold -26.0 ps on request inputs, which the top's
  sign-off passes (run top-a0-so6). The flat run counts the ports' budgets
  from the mean arrival over the flat netlist's registers, the pipes' among
  them, where sign-off counts them over the top's registers with the pipes
  as timing views; in the output path above the reference register is one
  of u_pipe3's at 522.9 ps. Which of the two the specification's port
  budgets mean for the whole block was not settled in this session.
- The top's clock tree still has 37 pins over 60 ps at the slow corner,
  the worst at the upper buffers' inputs; sign-off's typical-corner check
  passes.
- The top alone still drops 1.718% on VDD at the west end of the channel
  between the south pipes, against its 1.5% share; the stack passes.

.. ===========================================================================
.. checks-b0-5.rst : the own checks on the B0 layouts of run top-b0-so6
.. ===========================================================================

=================================================================
Run checks-b0-5: own checks on the B0 layouts of runs top-b0-so6
and pipe-b0-so9
=================================================================

The checks ran at commit b074b9b on the B0 pipe that run pipe-b0-so9
judged (the pipe of pipe-b0-so7, restored) and on the B0 top of run
top-b0-r16, which run top-b0-so6 judges. The same checks on the top of run
top-b0-r14 (run checks-b0-4, commit 156e2d8) gave the same figures but 26
clock pins over 60 ps at the typical corner and 1.575% on VSS.

.. code-block:: none

   make -k flat-timing clock-trees ir scan-shift-top reset-top layout-figures VARIANT=b0

================================ ============================= =============================
Check                            Run checks-b0-3               This run
================================ ============================= =============================
Flat timing, slow, func          -13.9 ps at the top's inputs; -6.9 ps at the top's inputs;
                                 top +33.9 ps, top to pipe     top +39.8 ps, top to pipe
                                 +92.6 ps, pipe to top         +74.5 ps, pipe to top
                                 +51.4 ps, inside the pipes    +65.9 ps, inside the pipes
                                 +5.7 ps                       +5.7 ps; hold +18.1 ps
Flat timing, fast, and shift     pass                          pass
Clock trees, top                 93 pins over 60 ps at SS,     122 pins at SS, 25 at TT, 20
                                 36 at TT, 28 at FF, worst     at FF, worst 115.9 ps at
                                 98.7 ps                       clkbuf_3_1__f_clk_fabric/A
Clock trees, pipe                1 pin at SS, 61.6 ps          the same pipe, the same pin
Static IR, stack                 4.789% on VDD                 4.789% on VDD (the same pipe)
Static IR, top alone             1.620% on VSS                 VDD 1.297%, VSS 1.574% at
                                                               clkbuf_leaf_46_clk_core
Scan shift                       8 of 8 chains pass            8 of 8 chains pass
Four-state reset                 pass                          pass, 4 of 4 outputs
SLVT share of the block          23.8%                         23.7%
Cells routed, block              361,430                       362,109
Pipe utilization                 67.5% of the core             67.5% of the core
Channels                         11.664 um, spine 11.880 um    the same
================================ ============================= =============================

.. code-block:: text

   inputs          clk_core                        -6.9      38.0
   FAIL  inputs, setup -6.9 ps
     over      115.9  clk_fabric  buffer      clkbuf_3_1__f_clk_fabric/A
     FAIL  122 clock pins over 60 ps
   stack u_pipe5 VDD: 4.789% over 3.00%
   top VSS: 1.574% over 1.50%
   scan shift: 8 of 8 chains pass

What changed and what was not traced
====================================

- Flat timing: the top's inputs read -6.9 ps against -13.9 ps. This
  layout differs from the earlier one in the notch row and in the ECO's
  clock buffers at the ready decision (run top-b0-r14); which of them made
  the difference was not traced. The flat run still counts input budgets
  from the mean over all registers, the pipes' among them, where sign-off
  counts them over the top's.
- The top's clock tree has 29 more pins over 60 ps at the slow corner
  than in run checks-b0-3, at the upper tree's buffers, whose inputs
  sign-off's typical-corner check does not count. The cause of the
  growth between the two layouts, which share placement and tree up to
  the repair after the tree, was not traced.
- The stack's drop is that of the unchanged B0 pipe. Run ir-b0-x2
  measured 2.893% with the view pair on the strap pitch.

.. ===========================================================================
.. checks-b0-3.rst : the own checks on the closed B0 layouts
.. ===========================================================================

=================================================================
Run checks-b0-3: own checks on the B0 layouts of runs top-b0-so4
and pipe-b0-so7
=================================================================

The checks ran on the B0 pipe of run pipe-b0-so5 and the B0 top of run
top-b0-x8. Commit ec23101 builds both again with the same ECO logs and
outputs, and runs pipe-b0-so7 and top-b0-so4 judged those builds, so the
figures below hold for them.

.. code-block:: none

   make -k flat-timing clock-trees ir scan-shift-top reset-top layout-figures VARIANT=b0

================================ ============================= =============================
Check                            Run checks-b0-2               This run
================================ ============================= =============================
Flat timing, slow, func          -19.4 ps inside the pipes;    -13.9 ps at the top's inputs;
                                 top +27.3 ps                  top +33.9 ps, top to pipe
                                                               +92.6 ps, pipe to top
                                                               +51.4 ps, inside the pipes
                                                               +5.7 ps
Flat timing, fast, and shift     hold -4.1 ps at inputs        pass
Clock trees, top                 55 pins over 60 ps at SS,     93 pins at SS, 36 at TT, 28
                                 worst 91.0 ps                 at FF, worst 98.7 ps at
                                                               clkbuf_3_1__f_clk_fabric/A
Clock trees, pipe                passes                        1 pin at SS, 61.6 ps at
                                                               clkbuf_0_sram_clock4566/Y
Static IR, stacked               4.770%                        4.789% (u_pipe5, VDD)
Static IR, pipe fed by the top   4.269% VDD, 1.240% VSS        4.269% VDD, 1.240% VSS
Static IR, top alone             VDD 1.252%, VSS 1.368%        VDD 1.381%, VSS 1.620%
Scan shift                       8 of 8 chains pass            8 of 8 chains pass
Four-state reset                 passes                        passes, 4 of 4 outputs
SLVT share of the block          17.7%                         23.8%
Pipe utilization                 67.4% of the core, 74.8%      67.5% of the core, 75.0%
                                 of the free area              of the free area
Cells routed, block              355,254                       361,430
Channels                         11.664 um                     11.664 um, spine 11.880 um
================================ ============================= =============================

The flat run now fails only on the top's input ports, whose budgets it
counts from the mean over all registers of the block, the pipes' among
them, where the top's sign-off counts them over the top's registers.

The pipe's clock-tree miss is the ECO's: it sized the high view SRAM's
clock buffers down to BUFx3 and BUFx8, and the ECO timed the slew at the
SRAM's pin (47.4 ps) and the cells' inputs, not at the BUFx8's output.
The ECO form that counts the outputs too (commit 17b2181) was reverted,
since the B0 top did not close on that pipe (runs/top-b0-so4.rst).

The top's tree got worse than in run checks-b0-2 at every corner. Its
upper buffers drive the spine and the channels; the tree was not rebuilt
in this session, and the cause of the change was not traced.

The stacked drop is traced in runs/ir-b0-x1.rst and not mended.

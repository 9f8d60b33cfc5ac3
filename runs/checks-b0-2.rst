.. ===========================================================================
.. checks-b0-2.rst : the project's own checks on the B0 layouts of b0-r3
.. ===========================================================================

=====================================================
Run checks-b0-2: own checks on the B0 layouts (b0-r3)
=====================================================

Layouts b0-r3 are the B0 pipe of run pipe-b0-so4 and the B0 top that
commit 6287947 builds on it, with the top's ECO of this session, the
whole sign-off run of which is top-b0-so2.

.. code-block:: none

   make -k flat-timing clock-trees ir scan-shift-top reset-top layout-figures VARIANT=b0

================================ ============================= =============================
Check                            Run checks-b0-1 (b0-r2)       This run (b0-r3)
================================ ============================= =============================
Flat timing, slow, func          -115.5 ps (top to pipe -89.0  -19.4 ps inside the pipes;
                                 ps, inside the pipes -28.1    top +27.3 ps, top to pipe
                                 ps, top -52.4 ps)             +14.2 ps, pipe to top +24.2 ps
Flat timing, fast                hold -1.6 ps in the top       hold -4.1 ps at inputs
Clock trees, top                 83 pins over 60 ps at SS, 13  55 pins at SS, 3 at TT and
                                 at TT, 11 at FF, worst        FF, worst 91.0 ps (SS) at
                                 100.7 ps (SS)                 clkbuf_1_0_0_clk_fabric/A
Clock trees, pipe                passes                        passes
Static IR, stacked               2.885% of 3%                  4.770% of 3%, VDD of the
                                                               north pipes
Static IR, pipe fed by the top   2.381% VDD at u_pipe4's view  4.269% VDD at u_pipe4's view
                                 SRAMs                         SRAMs; VSS 1.240%
Static IR, top alone             VDD 1.358%, VSS 1.533%        VDD 1.252%, VSS 1.368%
Scan shift                       8 of 8 chains pass            8 of 8 chains pass
Four-state reset                 passes                        passes, 4 of 4 outputs
SLVT share of the block          17.6% (limit 35%)             17.7%
Pipe utilization                 74.4% of the free area        74.8% of the free area,
                                                               67.4% of the core
Channels                         11.664 um                     11.664 um
================================ ============================= =============================

The top's timing across the boundary now passes in the flat run, and the
flat miss is the B0 pipe's own (-19.4 ps here, -27.5 ps in its sign-off
run pipe-b0-so4).

The stacked drop got worse, on VDD only, at the view SRAMs of the north
pipes. The B0 pipe's grid lost 116 clipped vias at the ends of SRAM bars
(88 in A0), 28 of them on the view SRAMs' bars, whose B0 places lie under
a strap's end. A rebuild of the grid in a scratch session showed that
every such bar keeps at least one full via of its net. That the removed
vias are the cause is likely, since VSS and the A0 stack (1.17%) did not
move, but it was not traced in this session; the row static_ir of
signoff/pending holds it.

.. ===========================================================================
.. pipe-a0-r1.rst : first clock tree and routing of the A0 pipe
.. ===========================================================================

=====================================================
Run pipe-a0-r1: first clock tree and routing, A0 pipe
=====================================================

1. Clock tree
=============

The first tree was built on the placed pipe of run pipe-a0-pl24 with the
SRAM clock pins taken off their nets during the build, as a stock flow on
this kit advises. Every SRAM in the pipe is clocked through its own access
gate, an ICGx1, so the gate was left driving the 25 fF SRAM clock pin alone.
The tree report and the worst hold path after repair are listed below.

.. code-block:: text

   CTS-0901  Latency 277.3 - 311.1 ps, skew 33.7 ps, largest slew at a register 46.8 ps
   ...u_view_table.u_low_ram.u_gate.u_icg/GCLK (ICGx1)   27.29 fF  178.33 ps slew  (fast)
   ...g_bank[0].u_ram.u_write_gate.u_icg/GCLK (ICGx1)     49.16 fF  795.74 ps slew  (slow)
   worst hold after repair, slow corner: -101.5 ps into wen_in of a texel bank

The SRAM clock pins saw edges of 180 to 800 ps and arrived up to 120 ps
after the registers, so hold into the SRAMs failed after 6,114 hold buffers.
Leaving the pins on their nets balanced the gates better, but the edges
stayed slow (429 ps). The fix puts a BUFx6f beside each SRAM clock pin
before the tree is built (``flow/common/pre_cts.tcl``), so that the tree
balances each gated branch with the buffer in it.

======================================== ============ ============ ============
Figure (slow corner, estimated wires)    Pins off     Pins on      Buffered
======================================== ============ ============ ============
clk_core latency at registers            277-311 ps   244-355 ps   247-350 ps
Slew at an SRAM clock pin, worst         796 ps       429 ps       under 60 ps
Hold buffers inserted                    6,114        2,935        2,051
Worst setup slack after repair           +0.05 ps     -1.28 ps     +0.64 ps
Worst hold slack after repair            -101.5 ps    +1.2 ps      +2.8 ps
======================================== ============ ============ ============

2. Routing
==========

The first detailed route stopped with 376 violations that no longer fell,
all on M4, V4 and M5 at four of the ten SRAM pin edges.

.. code-block:: text

   Violations left: 120 Metal Spacing on M4, 70 Short on M4, 60 Lef58EolKeepOut on M4,
   53 Cut Spacing on V4, 32 Lef58EolKeepOut on M5, 16 Lef58SpacingEndOfLine on M5, ...

The SRAM pins are 24 nm squares on M4 at the macro edge, 48 nm from the
macro's M4 supply bars. At the six clean edges a supply strap on M5 covered
the pin column, and the router reached each pin along M4. At the other four
the router dropped a via from each pin to M5, and those vias broke the M4
and V4 spacing to the supply bars and to the next pin. A first try that cut
the M5 straps back from the pin edges made it worse (408 violations), which
confirmed the cause. The fix blocks M5 in a strip from 0.25 um outside to
0.1 um inside each SRAM pin edge, after the grid is built
(``flow/ktex_pipe/sram_pin_access.tcl``). The next route ended with no
violation.

======================================== ============ ============ ============
Figure                                   First route  Straps cut   Pin strips
======================================== ============ ============ ============
Router violations after the last round   376          408          0
======================================== ============ ============ ============

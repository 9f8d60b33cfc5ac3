.. ===========================================================================
.. pipe-b0-so5.rst : the B0 pipe closed with its frozen logic
.. ===========================================================================

===============================================================
Run pipe-b0-so5: the B0 pipe to SIGNOFF PASS
===============================================================

1. Cause
========

Run pipe-b0-so4 missed setup by 27.5 ps at 97 ends. Only six of them lay
at the view SRAMs (the two write enables, one address input and both
SRAMs' clock-gate enables). The others were register paths that missed by
up to 15 ps: 54 in the colour conversion's products, 14 in the address
map, 19 in the bilinear filter and two texel SRAMs' write gates.

B0 keeps the frozen netlist's logic, so its repair ran with logic
rebuilding barred, and that setting also barred the swaps of like pins
that the [frozen] table allows. The repair's estimate of the view SRAMs'
write enables stayed about 47 ps short, over 4% of the period, and with
its worst end out of reach the repair neither closed the other ends at a
higher price nor touched the clock tree. The register paths were left at
their first price, mostly on LVT cells, with the block at 17.7% SLVT.

2. Fixes
========

- Every repair of a B0 layout rebuilds no cone of logic but may swap like
  pins, and it closes the ends within reach at a price of 10% of area for
  1% of the period (the layout tool's hook, tools/README.rst).
- The B0 pipe repairs its routed layout on extracted parasitics.
- An ECO stage on the routed B0 pipe (flow/common/eco_sram_clock_size.tcl)
  sizes the buffers between each view SRAM's clock gate and its clock pin
  where the SRAM's inputs keep under 3 ps of setup, timed on sign-off's
  parasitics before anything moves.

.. code-block:: none

   make finish-pipe views-pipe frozen-start-pipe VARIANT=b0
   signoff run signoff/ktex_pipe_b0.toml -j 6 -D variant=b0 -D build=build --record --out build/signoff/ktex_pipe-b0

.. code-block:: text

   eco_sram_clock_size: u_view_table.u_high_ram.u_ram as built: inputs' setup -4.4 ps and hold 11.3 ps, ...
   eco_sram_clock_size: u_view_table.u_high_ram.u_ram: clkbuf_0_sram_clock4566 from BUFx24_ASAP7_75t_R to BUFx8_ASAP7_75t_R
   eco_sram_clock_size: u_view_table.u_high_ram.u_ram: sram_clock_buffer4570 from BUFx6f_ASAP7_75t_R to BUFx3_ASAP7_75t_R
   eco_sram_clock_size: u_view_table.u_high_ram.u_ram routed: inputs' setup 4.8 ps and hold 9.6 ps, outputs' setup 436.4 ps, clock slew 47.4 ps
   PASS  frozen       1 of 1 items passed, 38 s
   PASS  slack        36 of 36 items passed, 316 s
   SIGNOFF PASS ktex_pipe-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Results
==========

Each step was judged by sign-off's slack check alone before the whole
run.

============================================ ================= ===============
Run and change                               Setup, slow       Hold
============================================ ================= ===============
pipe-b0-so4, logic rebuilding barred          -27.5 ps at 97    -0.6 ps
pipe-b0-x12, like pins may swap               -27.9 ps at 125   +0.7 ps
pipe-b0-x13, the tree may wait for inputs     -27.9 ps at 125   +0.7 ps
pipe-b0-x14, ends within reach closed         -7.1 ps at 2      +2.5 ps
pipe-b0-x15, repair of the routed layout      -5.7 ps at 1      passes
pipe-b0-x16, view SRAMs' clock branch sized   passes            passes
pipe-b0-so5, whole run                        +3.6 ps           +9.4 ps
============================================ ================= ===============

The whole run's other figures: power 82.5 mW, static drop 0.21% of its
own grid, cells 52,887 placed, 338,837 um of wire, port registers within
16.0 ps of the mean arrival and 32.2 ps of clock slew. The frozen check
passes in every run of the table from x12 on.

Run x13 gave the tree builder leave to wait for late inputs; it changed
nothing, since the builder times the ports before the tree exists, when
their budgets still count from the ideal clock and no input looks late.

4. Not checked
==============

The pipe's own static drop stays as in run pipe-b0-so4; the drop of the
stack at the view SRAMs of the north pipes is traced in runs/ir-b0-x1.rst
and not mended.

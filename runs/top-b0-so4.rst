.. ===========================================================================
.. top-b0-so4.rst : the B0 top on the closed B0 pipe
.. ===========================================================================

===============================================================
Run top-b0-so4: the B0 top on the pipe of run pipe-b0-so5
===============================================================

1. Causes
=========

Run top-b0-x4 had left two misses in the B0 top: one inter-pipe scan link
in functional mode (-7.5 ps, u_pipe3/scan_out[3] to u_pipe4/scan_in[3]),
and each pipe's period check, which carried the B0 pipe's own miss.

The B0 pipe now passes (runs/pipe-b0-so5.rst). Built on its views, with
the repair free to swap like pins and to close the ends within reach, the
top's ready decision missed setup by 6.4 ps on the ECO's parasitics
(12.9 ps at sign-off). Two causes stood in the way:

- The ECO moved the ready decision to the header pins for any miss after
  a long hop. A0 needed that for an 80 ps miss. For the small B0 miss the
  move left the decision's other inputs on long wires from an OR3 and an
  OA211, and setup read -147.4 ps at 5 ends, with hold -18.1 ps at
  word_ready (run top-b0-x5).
- Without the move, the header bits reached the decision through BUFx6f
  repeaters that drove about 30 fF with 57 to 64 ps edges, so the buffer
  behind each took 55 ps.

2. Fixes
========

- The ready decision moves only for a miss over 20 ps. A smaller miss
  keeps its place, takes a nearer tree net if one is in reach, and each
  buffer with an edge over 50 ps on its paths within 10 ps of the worst
  becomes a BUFx12f of its threshold voltage (flow/common/eco_hold_trim.tcl).
  Here two BUFx6f at req_data[440] and req_data[443] were sized up.
- The scan links from pipe to pipe are false for setup in functional
  mode, as the scan ports are: inside a pipe scan_in reaches only scan
  inputs, which scan_en at 0 deselects, and the pipe's final netlist is
  proved with scan_en at 0. Shift mode times them at 10 ns, and hold stays
  checked (constraints/ktex_top_ports.tcl, plan section 2.2).

.. code-block:: none

   make finish-top frozen-start-top VARIANT=b0
   signoff run signoff/ktex_top_b0.toml -j 6 -D variant=b0 -D build=build --record --out build/signoff/ktex_top-b0

.. code-block:: text

   eco_hold_trim: u_request.req_ready$_DFF_P_ misses setup by -6.4 ps after a hop of 71.2 um, takes a clock near the mean
   eco_hold_trim: rebuffer793 (BUFx6f_ASAP7_75t_SL, 64.2 ps edge) on the way to u_request.req_ready$_DFF_P_ becomes BUFx12f_ASAP7_75t_SL
   eco_hold_trim: rebuffer789 (BUFx6f_ASAP7_75t_SL, 57.7 ps edge) on the way to u_request.req_ready$_DFF_P_ becomes BUFx12f_ASAP7_75t_SL
   PASS  slack        36 of 36 items passed, 357 s
   FAIL  clocks       14 of 16 items passed, 917 s
     fail port_skew/func/SS/clk_core: 0.047563 ns (at most 0.03448), u_request.word[356]$_DFFE_PP_/CLK at 0.5453, mean 0.4977; 32 of 1052 port registers over
     fail port_skew/func/TT/clk_core: 0.034912 ns (at most 0.03448), ...; 3 of 1052 port registers over
   FAIL  ir           1 of 2 items passed, 1025 s
     fail drop/VDD: 1.7651 % (at most 1.5), 12.4 mV at port_fill_data_109_10171 (299.133, 164.97)
   PASS  drc          3 of 3 items passed, 3231 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL ktex_top-b0 (not signed off): 28 passed; failed: ir, clocks; not applicable: antenna, rebuilt, faults, record

3. Results
==========

Each step was judged by sign-off's slack check alone before the whole
run.

=========================================== =================== ==============
Run and change                              Setup, slow         Hold
=========================================== =================== ==============
top-b0-x4, the pipe of pipe-b0-so4          -7.5 ps (scan link) +1.9 ps
top-b0-x5, pipe of pipe-b0-so5, decision    -147.4 ps at 5      -18.1 ps
moved for a 6.4 ps miss
top-b0-x6, move only over 20 ps             -12.9 ps at 2       +8.8 ps
top-b0-x7, worst path's slow buffer sized   -12.5 ps at 2       +8.8 ps
top-b0-x8, every path within 10 ps          +5.8 ps             +8.8 ps
top-b0-so4, whole run                       +5.8 ps             +8.8 ps    
=========================================== =================== ==============

The whole run failed two checks that the earlier B0 top passed (run
top-b0-x4 for clocks, top-b0-so2 for the drop):

- Port registers: the request word registers behind u_request.clockgate$_22
  and clockgate$_6 stand 43 to 47.6 ps late at the slow corner. The ECO
  found two to four tree nets within 80 um that would clock them nearer
  the mean, and refused each, since the registers' inputs would then miss
  setup or their outputs hold by less than the move and its margin. The
  new pipe's views and repair moved the top's tree; its cause was not
  traced further.
- Static drop: 1.765% on VDD by the notch. This is the first B0 top run
  in which a B0 pipe run has judged the merged GDS, so the pipes' power
  counts (523.3 mW for the block), where run top-b0-so2 counted the top's
  27 mW alone. The A0 top reads 1.24% with the pipes counted. The B0 grid
  at the notch was not reworked in this session.

Both stay open in signoff/pending (ktex_top_b0:clocks, ktex_top_b0:ir);
their rows were written while the run was going, so its verdict is FAIL
rather than OPEN.

A pipe whose ECO also held the slew at its clock branch's outputs
(commit 17b2181) passed its own slack, but its views moved the top's
ready decision to a 40.7 ps miss, where the ECO's move read -192 ps
(layout run top-b0-r9, not judged by sign-off). The flow went back to the
pipe of run pipe-b0-so5 (commit ec23101), whose whole run was repeated as
pipe-b0-so7 with the same figures. The top's decision stays sensitive to
small changes of the pipe's views.

4. Not checked
==============

The own checks of run checks-b0-3 ran on this same layout (the top of
x8, whose ECO log and outputs this build repeats): flat timing fails on
the top's inputs only (-13.9 ps at the slow corner), the top's clock tree
has 93 pins over 60 ps at the slow corner, the pipe's one buffer output
at 61.6 ps, and the stacked drop reads 4.789% (runs/ir-b0-x1.rst).

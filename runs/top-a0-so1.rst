.. ===========================================================================
.. top-a0-so1.rst : first whole sign-off run of the A0 top level
.. ===========================================================================

==========================================
Run top-a0-so1: whole sign-off, A0 top
==========================================

1. Setup
========

``signoff run signoff/ktex_top.toml -D variant=a0 --record`` (output
``build/signoff/ktex_top-a0``) on the
routed A0 top of commit 3332a77's flow, with the routed A0 pipe of run
pipe-a0-so1 as its partitions, read through that pipe's abstract, its
three timing views and its GDS.

2. Result
=========

The run was read with the pending list of the commit before it, which
still named checks that had nothing to judge then. Those rows failed as
"nothing fails under the pending row", and every such check itself
passed: placement, grid, equivalence, macros, RTL, parasitics, corners,
power, routing, LVS, antenna and gatesim. The lines below are the checks
that judged the layout short.

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.12837 ns, scan_in[3] to u_pipe3/scan_in[0]; 61 of 34900 endpoints
                      hold/func/SS:  -0.086016 ns, req_data[443] to u_request.word_config[1]; 4 endpoints
                      hold/func/FF:  -0.047806 ns, same path; 70 endpoints
   OPEN  electrical   slew/func/SS: 61 pins over; worst ...lane_stored SI 0.437 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 69.8 ps (at most 60), 69 of 16026 pins over;
                      port_skew/func/FF/clk_core: 0.041 ns (at most 0.0345), 15 of 1058 port registers
   OPEN  ir           drop/VDD: 4.509 % (at most 1.5), 31.6 mV at u_pipe4
                      drop/VSS: 2.22 % (at most 1.5), 15.5 mV at u_pipe3
   OPEN  drc          rule/M6.W.2: 1572 of 'Max. vertical width of M6 : 640nm'; rule/M4.S.2: 10; rule/V1.S.3: 1
   OPEN  levels       ktex_pipe: build/signoff/ktex_pipe-a0/report.json says FAIL
   OPEN  structure    8 unread request bits, now listed under [[allow]] with the interface's reason
   PASS  bench, coverage, design, crossings, sdc, constrained, exceptions, size, mutants, goals
   SIGNOFF FAIL ktex_top-a0 (not signed off)

======================== ===========
Figure                   Value
======================== ===========
Setup slack, worst       -128 ps
Hold slack, worst        -86 ps
Power, workload          521 mW
Cells after synthesis    30,841
Cell area                9,155 um2
Die area                 176,040 um2
Run time                 about 65 min, of which DRC 50
======================== ===========

3. Causes
=========

The setup miss is a scan input timed in function mode against the pipe's
view: the path from ``scan_in[3]`` to the pipe's first scan flip-flop runs
along the spine and down into the pipe with no register between, against
30% of the period. Function mode holds ``scan_en`` low, so the path carries
no data there, but no exception removes it, and none was added.

The hold misses are request bits into the request unit, which the top's
repair could not pad where the spine's rows are full.

The slew misses and the clock slew both sit on the gather's queues in the
spine, the densest part of the top. The top skips the stock repair of slew
and load on its global routes, since that repair buffered almost every net
in run top-a0-r1.

The M6 width faults are the landing pads of the grid's stacked vias from
each pipe's M5 pins up to the top's M8 straps: where a 0.12 um M5 strap
meets a 1.6 um M8 strap, the M6 pad between them is 1.6 um tall, and the
rule allows 0.64 um. The grid script needs to split those cuts.

The top feeds each pipe from M8 straps 10.8 um apart through stacked vias,
and nothing on M6 or M7 crosses a partition, so the top's own drop is
highest at the pipes' far corners.

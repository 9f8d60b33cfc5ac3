.. ===========================================================================
.. top-a0-so2.rst : whole sign-off run of the A0 top after the closure
.. ===========================================================================

==================================================
Run top-a0-so2: whole sign-off of the A0 top
==================================================

1. Setup
========

The whole sign-off command ran on the A0 top of run top-a0-r7, the layout
after its final ECO stage, at commit b387847.

.. code-block:: none

   make signoff-top VARIANT=a0

2. Verdict
==========

24 checks passed. Slack, clocks, DRC and levels stayed open on the pending
list. Two checks failed for reasons of the run's bookkeeping and not of the
layout: ``ir`` because its pending row was stale (the drop now passes), and
``record`` because the main figures moved far from those of run
top-a0-so1. The row was removed and the figures were recorded afterwards
(``--only slack,routing,exceptions,sdc --record``).

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.013551 ns, req_data[217] to u_request.word[217]; 4 of 34892 endpoints miss
   FAIL  ir      fail pending/*: nothing fails under the pending row ktex_top:ir: remove the row
   OPEN  clocks  fail port_skew/func/SS/clk_core: 0.067568 ns (at most 0.03448), u_request.word[221]; 94 of 1052
   OPEN  drc     fail rule/M4.S.2: 16; rule/M4.W.3: 88; rule/V7.M7.EN.1: 563
   OPEN  levels  fail ktex_pipe: build/signoff/ktex_pipe-a0/report.json says FAIL
   FAIL  record  setup_slack_ns -0.013551, recorded as -0.12837; hold_slack_ns 0.00194, recorded as -0.086016
   SIGNOFF FAIL ktex_top-a0 (not signed off): 24 passed; failed: ir, record; open: drc, slack, clocks, levels

3. Figures
==========

================================ ============ ============
Figure                           top-a0-so1   top-a0-so2
================================ ============ ============
Setup slack, worst               -128.4 ps    -13.6 ps
Ends that miss setup, SS func    61           4
Hold slack, worst                -86.0 ps     +1.9 ps
Pins over the slew limit, SS     61           0
Clock slew at TT                 69.8 ps      37.8 ps
Port registers' skew, worst      41 ps (FF)   67.6 ps (SS)
Static IR drop                   4.51%        1.20%
DRC faults judged                1,583        667
Power on the workload, TT        -            527.3 mW
Coverage, lines and branches     -            99.9%, 99.1%
Mutants caught, all              -            93%
Die area                         176,035 um2  176,035 um2
================================ ============ ============

4. Diagnosis
============

The setup misses and the port skew have one cause: the request unit sits by
the clock ports, and the tree clocks the request word's registers, behind
their clock gates, up to 68 ps after the mean arrival at the slow corner
while its control registers come early. The request word's registers must
stay within 34.5 ps of the mean, so the next run must build those gated
branches to the mean rather than move them after routing.

The M6 width faults of the supply stacks are gone. The split stacks now
break the V7 enclosure rule on their one-column M7 landings, 32 nm wide
(563 faults): the landing must be wide enough for 11 nm of M7 on two
opposite sides of each cut. The M4 faults lie inside the pipes near their
SRAM row (at x = 93 um and 509 um, y = 8 to 28 um), where the pipe's own
run found none; their cause was not examined.

5. Not checked
==============

The whole run was not repeated after the pending list and the record were
brought up to date. B0's top had no whole run.

.. ===========================================================================
.. top-a0-so3.rst : whole sign-off of the A0 top, run r11's layout
.. ===========================================================================

======================================================
Run top-a0-so3: whole sign-off of the A0 top (run r11)
======================================================

1. What ran
===========

The layout of run top-a0-r11 (runs/top-a0-r8.rst, section 4): run
top-a0-so2's settings, with every M7 landing of the grid's stacked vias
lengthened to its M8 and the pipe of run pipe-a0-so7, whose whole run
passes. The layout's inputs are those of commit 0d67fef. The record was
written anew (--record), since the pipe and the layout moved every figure.

.. code-block:: none

   make finish-top VARIANT=a0
   signoff run signoff/ktex_top.toml -j 6 -D variant=a0 -D build=build --record --out build/signoff/ktex_top-a0

2. Verdict
==========

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  crossings    4 of 4 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  grid         7 of 7 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 373 s
   FAIL  electrical   7 of 13 items passed, 393 s
   OPEN  slack        29 of 36 items passed, 396 s
   PASS  corners      11 of 11 items passed, 401 s
   PASS  rtl          6 of 6 items passed, 408 s
   PASS  bench        16 of 16 items passed, 408 s
   PASS  coverage     3 of 3 items passed, 539 s
   PASS  lvs          7 of 7 items passed, 649 s
   PASS  routing      6 of 6 items passed, 653 s
   PASS  macros       7 of 7 items passed, 717 s
   PASS  power        4 of 4 items passed, 847 s
   PASS  exceptions   3 of 3 items passed, 928 s
   FAIL  clocks       16 of 17 items passed, 928 s
   PASS  constrained  19 of 19 items passed, 928 s
   PASS  sdc          21 of 21 items passed, 929 s
   PASS  gatesim      24 of 24 items passed, 1140 s
   PASS  ir           2 of 2 items passed, 1169 s
   PASS  mutants      2 of 2 items passed, 2192 s
   OPEN  drc          3 of 5 items passed, 3325 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.c
   SIGNOFF FAIL ktex_top-a0 (not signed off): 24 passed; failed

.. code-block:: text

   fail setup/func/SS: -0.071741 ns (at least 0), req_data[440] to u_request.req_ready$_DFF_P_/D; 8 of 34892 endpoints miss, by 0.1794 ns in all
   fail hold/func/SS: -0.011706 ns (at least 0), u_gather.res_data[577]$_DFFE_PP_/QN to u_gather.u_tag_queue.g_one_hot.g_lane[0].lane_data[22]$_DFFE_PP_/SI
   fail slew/func/SS: 4 pins over; worst u_gather.return_data[193]$_DFF_P_/D 0.3601 ns (at most 0.32)
   fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (508.67, 20.22) in ktex_top ...
   fail rule/M4.W.3: 88 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (93.04, 8.30) ...
   fail pending/*: nothing fails under the pending row ktex_top:clocks: remove the row
   fail pending/*: nothing fails under the pending row ktex_top:levels: remove the row

=============================== ================== ==================
Check                           top-a0-so2         top-a0-so3
=============================== ================== ==================
Setup, slow corner              -13.6 ps (4)       -71.7 ps (8)
Hold, worst corner              +1.9 ps            -11.7 ps (2, scan)
Port registers from the mean    67.6 ps (94 over)  passes
Slew                            passes             4 pins over
DRC faults                      667                104
Levels                          read so4 (failed)  passes (pipe-a0-so7)
IR                              1.20%              passes
Power on the workload, TT       527.3 mW           523.2 mW
=============================== ================== ==================

3. What it decided
==================

The V7 enclosure faults are gone, and the levels check reads a passing
pipe run. The rows of clocks and levels were removed from signoff/pending,
whose slack, drc and electrical rows now name this run. The M4 faults at
the pipes' SRAM pin ends stay: the SRAMs' 4 nm grid (run pipe-a0-so7) put
each landing's end on the pin's end, and the deck still reads the pin's
96 nm end there; the cause is the landing meeting a pin's end at all, and
a fix moves the pipe's M5 straps or its SRAMs clear of each other's ends.

4. Not checked
==============

The deck ran on 359 of the die's 1,792 windows, as the command draws
them. No second draw (--seed) was made.

.. ===========================================================================
.. top-a0-r4.rst : A0 top on wired pipe views and the new grids
.. ===========================================================================

================================================
Run top-a0-r4: wired pipe views and new grids
================================================

1. Setup
========

The A0 pipe was built again with the redesigned grid (Floorplan, section
5.9) and its timing views now carry the extracted wires (run top-a0-r3,
section 4). The top was built on them from the floorplan with a placement
density target of 0.62. The sign-off command then timed the routed top
(``--only slack,electrical,clocks``). The pipe's whole run on the same
layout is run pipe-a0-so3.

.. code-block:: none

   make finish-top VARIANT=a0
   signoff run signoff/ktex_top.toml -j 6 -D variant=a0 --only slack,electrical,clocks --out build/signoff/top-a0-r4

2. A fault of the pipe clock taps
=================================

The first attempt stopped in the clock tree step. With the wired views the
tree builder already balanced the pipes' clock pins to within 11 ps of
their aim, but the script that moves late pipe clock pins hung the fabric
clock pins of pipes 2, 3 and 4 on one leaf buffer, the only one within its
tolerance, and then read a buffer that it had removed. On the estimates
pipes 2 and 3 came 584 and 631 ps late, and the repair after the tree ended
at -386 ps of setup. The script now takes only an earlier tap within 60 um
of the pin, keeps the pin where there is none, and drops removed buffers
from its list.

3. Results
==========

Routing converged to the 4 faults at the notch's end pins that run
top-a0-r2 had, against 57 at the spine's west end in run top-a0-r3. The
sign-off command's clock checks pass: clock slew at the typical corner and
the skew of port registers are within their limits at every corner.

.. code-block:: text

   fail setup/func/SS: -0.079275 ns (at least 0), req_data[262] to u_request.word[262]$_DFFE_PP_/D;
        187 of 34892 endpoints miss, by 3.689 ns in all
   fail hold/func/SS: -0.003304 ns (at least 0), u_gather.res_data[559]$_DFFE_PP_/QN to
        u_gather.res_data[125]$_DFFE_PP_/SI; 1 of 34898 endpoints miss
   fail min_period/func/SS: -0.001729 ns (at least 0), u_pipe0/clk_core; 6 of 6 endpoints miss
   fail slew/func/SS: 68 pins over; worst load_slew9313/A 0.4344 ns (at most 0.32),
        u_pipe2/pres_data[85] 0.4338 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row ktex_top:clocks: remove the row

The setup misses are all request inputs. Each of their paths holds seven or
eight hold buffers (342 ps at the slow corner), while the same ends keep
+83 ps of hold at the fast corner. The buffers were placed by the hold
repair on the global routes. The tree repair on the routed layout then
moved the request registers' branch 62 ps earlier than the mean clock
arrival, where they had been late before, and nothing took the buffers out
again. The six period misses are each pipe's own period check, which reads
the pipe's internal paths with the edge that the top delivers (39 to 51 ps)
instead of the ideal one of the pipe's run. The slew misses start at the
pipes' result outputs, which a BUFx2 at each port drives into the top's
wires over the south row.

========================================= ============ ============ ============
Figure                                    top-a0-so1   top-a0-r3    top-a0-r4
========================================= ============ ============ ============
Setup, slow corner, func                  -128.4 ps    -            -79.3 ps
Hold, worst corner                        -86.0 ps     -            -3.3 ps
Pins over the slew limit, slow corner     61           -            68
Clock slew, typical corner                69.8 ps      -            passes
Router faults after routing               4            57           4
========================================= ============ ============ ============

4. Fixes for the next run
=========================

- The tree is evened out on the global routes before the hold repair
  there, and no longer after routing.
- The pipe closes with 10 ps of setup margin, its output ports take BUFx6f,
  and its views see a 40 ps edge at the clock pins.

5. Not checked
==============

Only the three checks above ran on this layout. The project's own checks
were not run on it.

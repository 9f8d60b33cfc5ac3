.. ===========================================================================
.. top-a0-r7.rst : A0 top on the fixed RTL, with the routed ECO stage
.. ===========================================================================

=========================================================
Run top-a0-r7: fixed RTL, new pipe and the routed ECO
=========================================================

1. Setup
========

Both A0 levels were built again from synthesis on the RTL with the reset
handshake fix (run bench-3, section 5). The pipe closes with 10 ps of setup
margin, drives its output ports with BUFx6f and writes its views with a
40 ps clock edge. The top reads its constraints again before the tree
repair, moves a pipe clock pin only to a nearer tap that is closer to its
aim, and widens the ends of the notch pin windows. Two runs in between
were stopped and are not kept: run top-a0-r5 repaired the tree on the
global routes, which ended at -216 ps of setup there, and run top-a0-r6
let the tree clock registers behind late inputs up to 60 ps late, which
crowded the spine's west end again (47 router faults there).

.. code-block:: none

   make finish-top VARIANT=a0
   signoff run signoff/ktex_top.toml -j 4 -D variant=a0 --only slack,electrical --out build/signoff/top-a0-r7

2. Results of the flow
======================

The tree builder balanced the pipes' clock pins to within 22 ps of their
aim, and no pin was moved. Routing and the repair on the routed layout left
no router fault, the notch's end pins included. The sign-off command then
read the layout as below.

.. code-block:: text

   fail setup/func/SS: -0.03519 ns (at least 0), req_data[440] to u_request.req_ready$_DFF_P_/D;
        3 of 34892 endpoints miss, by 0.0817 ns in all
   fail hold/func/SS: -0.009866 ns (at least 0), req_data[407] to u_request.word[407]$_DFFE_PP_/D
   fail slew/func/SS: 3 pins over; worst rebuffer8269/A 0.3675 ns (at most 0.32)

3. The ECO stage
================

The ECO stage of this run took 303 hold buffers out, judged by their delay
at the fast corner, and one request input then missed hold by 9.9 ps at the
slow one. The stage now weighs each buffer by its larger delay of the
corners. It also sizes up the drivers of slow edges (3 in this layout) and
puts a clock buffer at request registers that miss setup while their own
outputs and hold have room. A trial that buffered the request word's input
registers too reached -11.4 ps of setup, but those are port registers, and
162 of them came more than 34.5 ps from the mean arrival. They keep their
clock now. The final stage took out 135 hold buffers, buffered 4 clocks
and sized 3 drivers.

======================================= ============ ============ ============
Figure, sign-off command                r7, first    r7, second   Trial with
                                        ECO          ECO          port regs
======================================= ============ ============ ============
Setup, slow corner                      -35.2 ps     -36.9 ps     -11.4 ps
Ends that miss setup                    3            7            2
Hold, worst corner                      -9.9 ps      passes       -5.0 ps
Pins over the slew limit                3            0            0
Port registers over 34.5 ps, slow       not run      not run      162
======================================= ============ ============ ============

The whole sign-off run of the final layout is run top-a0-so2.

4. Not checked
==============

The second ECO's layout was timed only by the flow before the whole run.
The ECO stage's own timing is the flow's, which read setup 25 to 30 ps
worse than the sign-off command on these paths.

.. ===========================================================================
.. b0-r1.rst : B0 re-closure of both levels with the A0 closure fixes
.. ===========================================================================

===============================================================
Run b0-r1: B0 pipe and top with the fixes of the A0 closure
===============================================================

1. Setup
========

The netlist of the RTL at commit b303e63, the reset handshake fix and the
last RTL change, was placed and routed again in the B0 outline at both
levels, with every fix of the A0 closure: the power grids of both levels,
the pipe's output buffers, margin and wired views, the top's tree repair,
placement density and ECO stage, and the notch pin windows. The sign-off
configurations of B0 (``signoff/ktex_pipe_b0.toml``, ``ktex_top_b0.toml``)
carry a frozen table on the synthesized netlists and B0's own outlines as
goals.

.. code-block:: none

   make views-pipe VARIANT=b0
   make finish-top VARIANT=b0
   signoff run signoff/ktex_pipe_b0.toml -j 3 --only slack --out build/signoff/pipe-b0-slack
   make layout-figures VARIANT=b0

2. Results
==========

The B0 pipe routed with no fault, and the sign-off command's timing passed
all 36 items. The B0 top routed with no router fault. The ECO stage found
no hold buffer to take out and no request register to buffer, and sized 4
drivers. The flow read -8.4 ps of setup and +5.3 ps of hold at the end.

=================================== ============ ============
Figure                              A0           B0
=================================== ============ ============
Pipe outline                        120.096 x    128.304 x
                                    151.2 um     131.76 um
Pipe utilization, all over core     63.3%        67.5%
Pipe cells and macros over free     66.9%        75.0%
Pipe cells                          53,152       52,043
Top cells                           47,408       47,071
SLVT share of the block             27.3%        25.0%
Channels                            11.664 um    11.664 um
Top setup, flow's last figure       -40.8 ps     -8.4 ps
Top hold, flow's last figure        +4.9 ps      +5.3 ps
Router faults, top                  0            0
=================================== ============ ============

The sign-off command then timed the B0 top (``--only
slack,electrical,clocks``). Slew, load and every clock check passed, the
skew of the port registers included. Setup missed on three request inputs
and on each pipe's own period check, which the B0 pipe meets with only
+2.1 ps of its own.

.. code-block:: text

   fail setup/func/SS: -0.006061 ns (at least 0), req_data[441] to u_request.req_ready$_DFF_P_/D;
        3 of 34892 endpoints miss, by 0.01229 ns in all
   fail min_period/func/SS: -0.003998 ns (at least 0), u_pipe0/clk_core; 6 of 6 endpoints miss
   PASS  clocks       16 of 16 items passed

The pin comparison of B0 against A0 passed on these layouts (run pins-b0,
section 5).

3. Whole run of the B0 pipe
===========================

The whole sign-off command then ran on the B0 pipe at commit d772530 (run
pipe-b0-so1). 28 checks passed, among them slack (+2.1 ps setup, +5.5 ps
hold), clocks (33.9 ps), IR (0.21%), DRC, LVS, power (82.4 mW), gatesim,
mutants and the goal of B0's outline (16,905 um2). Two failed.

.. code-block:: text

   FAIL  frozen       fail logic: 10991 changes: core_reset_n (its cell or an input differs), ...
   ERROR record       error run: runs/signoff.csv has no row for ktex_pipe-b0
   SIGNOFF FAIL ktex_pipe-b0 (not signed off): 28 passed; failed: frozen, record

The frozen table starts from the synthesized netlist, which has no scan,
so every scan flip-flop that layout swaps in and every chain that it
stitches by place counts as a change of logic. Its start must be a netlist
after scan insertion, or the scan must be excepted with its reason. The
record has no figures of B0 yet, and the next whole run must be made with
``--record``. Both stand in the pending list.

4. Not checked
==============

The B0 top had no whole sign-off run. The project's own checks other than the layout
figures were not run on B0.

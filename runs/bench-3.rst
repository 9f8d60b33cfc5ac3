.. ===========================================================================
.. bench-3.rst : mutants of both levels after sharper bench checks
.. ===========================================================================

===============================================
Run bench-3: mutants of both levels, new checks
===============================================

The sign-off command ran the bench and mutant checks of both levels on the
frozen RTL. The draws equal those of the last whole sign-off runs of both
levels on the same RTL. The top's draw differs from that of run bench-2
only in mutant 21, which the handshake's last change brought in.

.. code-block:: none

   signoff run signoff/ktex_top.toml --only bench,mutants -j 4 --out build/h_bench/top_mut
   signoff run signoff/ktex_pipe.toml --only bench,mutants -j 4 --out build/h_bench/pipe_mut

1. Cause and fix
================

Two pipe mutants (5 and 30) add a row or a column to a clamped footprint in
the bank conflict check. Results stay right and a false conflict only holds
the pipe for a cycle, which no run measured outside the workload. The
``conflicts`` run now streams conflict-free requests over the edges of small
views, where most footprints clamp, and checks that the block takes one a
cycle. On a copy of the RTL with either change in pipe 0, for both pixels
and both parities, the stream took 238 and 214 cycles for 200 requests,
against 200. The sign-off mutant 30 changes one pixel and parity 0 alone,
and it survived a first sign-off run of that stream, in which the pixel at
the edge was always pixel 0 of its token. The edge pixel is now drawn at
random and the views start and end where a repeated texel's neighbour lies
in another word. Copies with the change on pixel 0 alone and on pixel 1
alone took 210 and 213 cycles.

Mutant 108 marks luma slot 21 busy whenever a waiting token reads another
slot of its tag bank, so a later miss on slot 21 waits for that token. The
``slots`` run now lets every slot of both planes in turn stand idle while
an older request with lines in the same tag bank waits on a held fill, and
expects the next request's misses in every pipe before the fill is released.

Mutant 28 lets the fabric side leave a reset without taking the restart
point when the core's acknowledge is absent, which happens only when the
core pin falls a few cycles before the fabric pin rises. The ``reset_both``
run had that overlap, but with no line filled the pointers were zero and
agreed. It now repeats it with advances of 5 to 13 core cycles after every
line has been filled, and the mutant then raises false misses.

Random colour matrices drew coefficients up to 2.9 and offsets up to 1,250
codes, so most outputs clamped. A copy of the RTL with bit 1 of m(2,2) stuck
at 0 in every pipe passed ``misses`` with seeds 1, 3, 7, 9 and 11 and
``reset_core`` with seeds 1, 3, 5, 6, 7, 9 and 11, while ``config`` caught
it. Random matrices now keep every output near mid-scale, and ``config``
steps each of the nine coefficients alone at any size that the input allows,
with the offsets. The copy now fails ``misses`` and ``reset_core`` with
seeds 1 and 3, and both seed-3 runs are kept in
``tests/cases/colour_matrix_runs.txt``.

2. Design fault found
=====================

With every line filled, both resets overlapping and the core pin falling 2
or 3 core cycles before the fabric pin rises, the frozen RTL fails. Both
resets last the minimum length. The line store's own crossing assertions
fire in five or six pipes, and with most seeds the pipes then send miss
requests for lines that no token reads.

.. code-block:: none

   %Error: ktex_line_store.sv:482: Assertion failed in ktex_tb.dut.u_pipe0.u_line_store ...
   BENCH FAIL at 14339.750 ns ...: false miss: chroma line 00000... is not read by any token ...

It was seen with seeds 1 and 3 to 8 when the advances start at 2, and with
seeds 1, 2, 4 and 7 when they start at 3. From 5 on, seeds 1 to 8 pass. The ``reset_both`` run covers advances 1
to 13, so it fails on the frozen RTL, and the failure is listed in the
pending list until the RTL is fixed. The figures of section 3 come from an
earlier form of the run that left advances 2 to 4 out.

3. Results
==========

The bench passed all 12 runs at both levels, in 22.4 s of run time at the
top, and the workload still gives 12,000 pixels per 1,000 cycles and a hit
latency of 17. The counts are listed below, before from the whole runs on
the same RTL. Each pipe draw holds one mutant proved equivalent and
replaced, as before.

================================= ============= =============
Figure                            Before        bench-3
================================= ============= =============
Top, all modules (bar 26)         28 of 30      28 of 30
Top, control logic (bar 14)       19 of 20      19 of 20
Pipe, all modules (bar 26)        27 of 30      30 of 30
Pipe, control logic (bar 14)      17 of 20      18 of 20
Top mutant run, 4 jobs            n/a           765 s
Pipe mutant run, 4 jobs           n/a           241 s
================================= ============= =============

The survivors are listed below.

====== ===== ========================================================= ==========================================================
Level  No.   Mutant                                                    Reason
====== ===== ========================================================= ==========================================================
Top    21    ``core_state == CORE_FREEZE`` inverted in the pointer     Only read in CORE_FREEZE after the core reset ends. Every
             clear of pipe 5                                           reset of the minimum length leaves that state inside the
                                                                       reset, and a probe in a copy of the RTL never saw it
                                                                       outside one in the four reset runs.
Top    24    Fill data bit 51 stuck at 0 at luma bank 0 of pipe 0      Bit 3 of a luma container, below the code, which the
                                                                       specification ignores.
Top    109   ``core_running`` of pipe 5 stuck at 1                     The six pipes share their resets, and a probe saw every
                                                                       pipe raise it at the same edge after every reset of the
                                                                       reset runs. ``req_ready`` waits for all six.
Pipe   96    ``completed_zero || fabric_status_seen`` inverted in the  As mutant 21, the pointer clear matters only outside a
             pointer clear                                             reset that is shorter than the minimum.
Pipe   104   Read enable of chroma bank 2 stuck at 1 while the wait    Extra reads whose data no pass uses. A pass takes bank
             queue holds a pass                                        data only in the cycle after its own read, which has the
                                                                       enable, and only from banks that it reads.
====== ===== ========================================================= ==========================================================

4. Not run
==========

Two earlier pairs of these runs were stopped or superseded. In the first
the top's bench check failed ``reset_both`` on the design (section 2), and
in the second mutant 30 survived the first edge stream (section 1). The
figures above come from the third pair, on the bench as it stands.

The changed bench was not run in the four-state simulator, nor from random
start states, and coverage was not run again. ``make test`` runs the case
runs of ``tests/cases/`` after the bench's own runs, in both simulators,
and now also fails a run whose log holds an assertion error.

5. RTL fix
==========

The fault lay in the fabric side of the reset handshake, which every pipe's
line store holds. In the failing overlap the fabric side is still in its own
reset in FABRIC_LOADED, where it takes the core's count copy as its restart
point in every cycle in which it sees the core's acknowledge. The core side
raises its status one core cycle before it drops that acknowledge, so the
status arrives while the old acknowledge is still seen. The fabric side then
cleared its pointers only in the one cycle before its own acknowledge rose,
and in that cycle the restart load took priority. The fabric reset ended at
the next edge, and the fabric side ran with the restart point from before
the core reset. The edges of pipe 0 with seed 1 are listed below.

========== ================== ======================== ==========================================
Fabric     State              Seen                     Effect
edge (ns)
========== ================== ======================== ==========================================
14698.750  Loaded, in reset   Core status and old      One-cycle clear lost to the restart load
                              acknowledge              of count 19, own acknowledge rises
14699.750  Loaded, released   Acknowledge gone         Next state FABRIC_RESUME, no clear follows
14700.750  Resume             Acknowledge gone         Next state FABRIC_RUN
14701.750  Run                Core cleared at 14701.5  Read pointer and fill count still 19
========== ================== ======================== ==========================================

Once the core was released, the fabric side issued the stale entries
between its read pointer and the core's cleared write pointer, and the core
took the fill count of 19 as its own, which ``a_restart_step`` flags. With
seeds 2 and 3 the fabric reset ended in the cycle in which the status
arrived and the acknowledge had already gone. The clear then fell in the
FABRIC_LOADED cycle while the fabric status was shown, and
``a_completed_frozen`` fired, although the pointers ended at zero.

The handshake now drives a clear level, ``count_clear``, in place of the
one-cycle clear. It is high from the core status to the fall of the fabric
acknowledge, but not while the fabric status is shown or the pointers hold.
In the overlap above the stale restart point is cleared at 14700.750, before
the fabric side runs. With the fabric side running, the clear starts at the
same edge as before, and the later cycles change nothing, because no miss
is issued and no fill is counted while the acknowledge is high. The
acknowledge, the one-cycle ``core_reset_seen`` that loads the drop count and
marks an orphan miss, the pipe's ports and the reset length of the plan,
section 2.5, are unchanged. The change adds one output to
``ktex_domain_handshake``, takes the fill writer's clear from it and wires
it in ``ktex_line_store``.

.. code-block:: none

   signoff run signoff/ktex_top.toml --only bench -j 4 --out build/h_rtl/bench
   signoff run signoff/ktex_pipe.toml --only bench -j 4 --out build/h_rtl/pipe_bench
   signoff run signoff/ktex_top.toml --only mutants,coverage -j 4 --out build/h_rtl/mut
   signoff run signoff/ktex_pipe.toml --only mutants -j 4 --out build/h_rtl/pipe_mut
   make test BUILD=build/h_rtl/mk

The results before and after the change are listed below. The ``reset_both``
run covers advances 1 to 13 in both columns.

================================= ========================== ==========================
Figure                            Frozen RTL                 Fixed RTL
================================= ========================== ==========================
``reset_both``, Verilator,        Fails all 8, false misses  Pass, 8 of 8
seeds 1 to 8                      with 6 of them
``reset_both``, seeds 9 to 24     n/a                        15 of 16, seed 23 below
``reset_both``, four-state        Fails seeds 1, 2 and 3     Pass, seed 1
simulator
Other reset runs, seeds 2 to 5    n/a                        Pass, 12 of 12
Bench check, top and pipe         11 of 12 runs, section 2   12 of 12 runs
``make test``                     n/a                        29 passed, 0 failed
Top mutants, all and control      28 of 30, 19 of 20         28 of 30, 19 of 20
Pipe mutants, all and control     30 of 30, 18 of 20         30 of 30, 18 of 20
Top coverage, lines and branches  n/a                        928 of 929, 332 of 335
================================= ========================== ==========================

The survivors are the five of section 3. The line and the three branches
left uncovered are the CORE_FREEZE step of the core side out of reset,
which the bench never reaches, as mutants 21 and 96 also show. Seed 23
fails on both RTLs at 638 ns, long before the overlaps, where the bench
sends a sample request that names a view not written since the core reset. The bench checks of
both levels still fail on their rows of the pending list, which must now be
removed. The four-state gate-level reset run and random start states were
not run, and the four-state simulator ran seed 1 of each run and the two
case runs only.

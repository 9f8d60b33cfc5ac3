.. ===========================================================================
.. bench-4.rst : two-pass hits, the count copy assertion, scan enable timing
.. ===========================================================================

==========================================================
Run bench-4: two-pass hits, count copy, scan enable timing
==========================================================

Three defects were mended in one change: a second pass that requested a
resident line again, an assertion on the count copy that fired at allowed
clock ratios, and a scan enable that no sign-off mode timed. Each has a
check of the project's own that fails on commit 8e4e788 and passes after
the change. This record gives the runs of those checks. The layouts of the
change are in runs/layouts-s9.rst.

1. Second pass over a resident line
===================================

The ``slots`` run now ends with the case of interface section 6.3: a token
whose first pixel needs chroma tile (0, 0) and whose second needs the
resident chroma tile (0, 2), which shares the two low slot bits, and then
the same in luma. The second pixel's line is rewritten in memory, with no
invalidating packet, before the token is sent.

================== ============================ ============================
Run, seed 1        RTL of commit 8e4e788        RTL of commit 8e03fe3
================== ============================ ============================
``slots``,         4 errors: 18 miss requests   Pass, 12 miss requests in
Verilator          in each case (the resident   each case
                   line again from every pipe),
                   rewritten content in pixels
                   1, 3, 5, 7, 9 and 11
``slots``, four-   4 errors, the same           Pass
state simulator
================== ============================ ============================

The messages of the failing run, chroma case:

.. code-block:: none

   BENCH FAIL ...: result of sample request 2 ... is wrong: pixel 1 (expected 82403c405300 got f10078c05300) ...
   BENCH FAIL ...: chroma case, R2 made 18 miss requests, expected 12:
       luma line 000000005000 6 times
       chroma line 00000000d000 6 times
       chroma line 00000000d080 6 times, not expected

2. Count copy at a slow core clock
==================================

The ``misses`` run now ends with ``clk_core`` at 2.1 ns against the fabric's
1.0 ns, with beats back to back, each pipe missing alone behind held fills,
and two fabric resets.

================== ============================ ============================
Run, seed 1        RTL of commit 8e4e788        RTL of commit b3c3125
================== ============================ ============================
``misses``,        40 failures of               Pass, no assertion fails
Verilator          ``a_restart_step`` in all
                   six pipes, every result and
                   miss request right
``misses``, four-  41 failures, exit status 1   Pass
state simulator
================== ============================ ============================

Verilator ends the failing run with ``BENCH PASS`` and exit status 0, and
``make test`` marks it failed from the assertion lines in the log.

The assertion now holds the copy still while the fabric status is seen.
On a copy of the RTL whose count copy advances by one in every core cycle
in which it would otherwise hold (``ktex_miss_queue.sv``, the default of
``completed_next``), the ``reset_fabric`` run with seed 1 fails
``a_restart_step`` 216 times and ``a_restart_held`` 540 times, so the new
form still fails on a copy that changes while it may be loaded.

3. Scan enable timing
=====================

``make scan-timing`` lists, in a session of the flow mode, every end that
``scan_en`` reaches, and then asks each sign-off mode for a timed setup and
hold path from ``scan_en`` to each of them. It passes for a level when one
sign-off mode times them all. Run on the synthesized pipe of this change
with the constraints of commit 8e4e788 and then with those of commit
8b35020:

================= ======= ============================ ===================
Constraints       Mode    Ends timed, setup and hold   Result
================= ======= ============================ ===================
Commit 8e4e788    func    0 and 0 of 39                untimed
Commit 8e4e788    shift   0 and 0 of 39                untimed
Commit 8b35020    func    0 and 0 of 39                untimed
Commit 8b35020    shift   39 and 39 of 39              timed
================= ======= ============================ ===================

The ends of the synthesized pipe are the test enables of its clock gates.
The runs on the final netlists of both levels, where the scan flip-flops
are in, stand in runs/layouts-s9.rst.

4. A surviving mutant
=====================

The mutant checks of the whole runs pipe-a0-so11 and pipe-b0-so10 drew
mutant 0 in the new logic: bit 5 of ``s1_slot_index`` (luma, tag bank 1,
slot index bit 1) stuck at 0 in the compare of ``upper_apart``. It
survived, since every two-pass case of the ``slots`` run had its pixels in
tag bank 0 and pixel 0 in the lower slot. The run now also sends, in every
tag bank, two pixels whose slots part in slot bit 2 or 3, each way round,
on a view whose corners lie in the two tiles, so that each footprint
clamps to one texel.

On a copy of the RTL with that mutant, the ``slots`` run (Verilator, seed 1)
fails with 2 errors: ``bank 1, slot bit 3, reversed, R2 made 18 miss
requests, expected 12``, and the result of that request. On the RTL it
passes. The sign-off mutant check of the pipe on the changed bench (run
bench-5, ``signoff run signoff/ktex_pipe.toml --only mutants``) catches
30 of 30 and 18 of 20 in control, mutant 0 by ``test=slots``; mutants 96
and 104 survive, as in run bench-3.

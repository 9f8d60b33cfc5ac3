.. ===========================================================================
.. testbench.rst : test plan of the top-level bench
.. ===========================================================================

=====================================
Kickapoo-TEX top-level test plan
=====================================

1. Scope
========

The bench ``ktex_tb`` checks ``ktex_top`` as a black box through its ports.
It instantiates the block once as ``dut`` with its default parameters and
never looks inside it. Every expected result word comes from the reference
model ``ktex_ref_pkg``, which is written from the Kickapoo-TEX interface
specification alone. The bench has no DPI, writes no files and reads no
input data, since all stimulus is generated from a seed.

The bench is made of the files below.

========================== ===================================================
File                       Content
========================== ===================================================
``tb/ktex_ref_pkg.sv``     Reference model: configuration state, frame memory, footprint, filter and colour conversion
``tb/ktex_tb.sv``          Bench: clocks, request driver, shader core, L2 slice, scoreboard, checks and runs
``tb/ktex_ref_test.sv``    Known-value test of the reference model, with no design
``tb/bench.f``             File list of the bench, read after the design's files
``tests/cases/``           Runs kept as regressions, each a test name and a seed
========================== ===================================================

2. Run control
==============

Each run is selected by plusargs. The sign-off flow appends
``+period_ns`` last, and the bench uses it as the period of ``clk_core``.
The ``misses`` run ends with ``clk_core`` at 2.1 ns, which the clock
generator takes up at its next half cycle. The period of
``clk_fabric`` is fixed at 1.0 ns, and its first edge is offset by
0.25 ns. The timescale is 1 ns / 1 ps.

================= ============ ================================================
Plusarg           Default      Meaning
================= ============ ================================================
``+test=NAME``    ``workload`` Run to perform, from section 6
``+seed=N``       1            Seed of the four random sources
``+period_ns=P``  0.6896       Period of ``clk_core`` in ns, up to the end of ``misses``
``+domain=D``     ``both``     ``core``, ``fabric`` or ``both``, for ``reset_crossing`` only
================= ============ ================================================

A run ends with the line ``BENCH PASS``. Every fault prints a line that
starts with ``BENCH FAIL`` and gives the time, the cycle of each clock and
the evidence. Ten faults, or a hang, end the run with a fatal error, so
the simulator's exit status is non-zero.

3. Models
=========

3.1 Frame memory
----------------

The frame memory is a pure function of the plane, line address, word,
lane and generation. A quarter of the lines hold noise over the whole
code range, and the others vary by a few codes around a level of their
own, which keeps the workload's activity close to real video. The six
bits below every code hold noise that the block must ignore. A refill
raises the generation of a range of lines in one plane, which changes
their content.

3.2 L2 slice
------------

The L2 slice model takes miss requests with a random ``miss_ready`` and
answers each with the two beats of its line, in miss order, after a random
latency. It inserts random idle cycles between beats and holds each beat
until ``fill_ready`` takes it. The content of a line is fixed when its
first beat is offered. The model records every miss and every line that
it delivers, and the time at which it hands over the last beat of each
line. A fabric reset empties it, as it does the real slice. On request it
offers a beat with no miss outstanding, holds back the first beat of the
line at the head of its queue together with every line behind it, or
delays beat 1 of every line, or of one line in four, by 20 fabric cycles.

A line may also be rewritten in memory with no invalidating packet. The
model then keeps the old content, which a resident line must go on giving,
while the L2 slice serves the new content, which only a second request for
the line would bring in. Once no line store can hold the old content, the
model takes up the new.

3.3 Shader core
---------------

The shader core model has the real return FIFO of 18 entries. It reads
one entry a cycle, or at a random rate in the runs that ask for it, and
returns the credit of an entry on a registered ``res_credit``. Reading at
full rate, it returns each credit to the block two cycles after the
result. The ``workload`` run checks that delay for every credit, so its
rates are measured with this model alone. The model is reset with the core
domain, so it returns no credit for a result sent before a core reset.

3.4 Scoreboard
--------------

At each accepted request the bench updates the model's configuration
state or, for a sample request, computes the whole expected result word
from the configuration in effect and the memory content. Results are
compared in order, on all 600 bits, tags included. A core reset drops the
results still owed once its pin rises again.

3.5 Colour matrices
-------------------

Random matrices draw each coefficient from -0.5 to 0.5 and set each offset
so that an input of code 415 in every channel gives a random code from 384
to 640. Texel codes lie mostly within 290 of 415, so the outputs seldom
clamp and every coefficient shows in them. The fixed matrices are BT.709,
in which m(0,1) and m(2,2) are zero, and an extreme matrix of the
``conflicts`` run that clamps on purpose.

3.6 Miss allowance
------------------

Each accepted sample request adds, for each pipe, one allowance to the
line of every tile that the pipe's token reads. Two tiles of one token
can name the same line when the pitch is smaller than the view, and each
adds its own allowance. Each miss request takes one allowance from its
line, and a miss on a line with none left is a false miss. A fabric reset
gives one more allowance to every line that the L2 slice held and to
every line whose fill ended in the last 16 fabric cycles, which covers the
window of interface section 8.2 at the clocks of the runs. The sweep runs clear all allowances between steps,
once every port has been quiet for 40 fabric cycles. Where both domains
are in reset at once, the ``reset_both`` run clears every allowance, and
a miss request before the next accepted sample request is a stray miss.

4. Checks
=========

The checks that every run makes are listed below. A domain counts as in
reset once its pin has been low for 12 cycles of its clock. No output is
judged before the first reset has acted, so a run may start from any
state.

========================================= =====================================================
Check                                     Rule
========================================= =====================================================
Result word                               Equal to the model's word for the oldest outstanding request
Spurious result                           ``res_valid`` with no sample request outstanding
Credit                                    ``res_valid`` only while the bench's count of the block's credits is above zero
Return FIFO                               Never more than 18 entries
Miss hold                                 ``miss_valid`` stays high with ``miss_data`` unchanged until taken, outside a fabric reset
False miss                                A miss request needs an allowance of its line (section 3.6)
Core reset                                ``req_ready`` and ``res_valid`` low
Fabric reset                              ``miss_valid`` and ``fill_ready`` low
Unknown values                            ``req_ready``, ``res_valid``, ``miss_valid`` and ``fill_ready`` known outside reset, ``miss_data`` known when taken
First access                              The bench offers a request in the first cycle that ``req_ready`` allows after a core reset
Progress                                  A request, result, miss or fill beat within 6,000 core cycles while the block holds credits and has work
Fill acceptance                           A fill beat taken within 3,000 fabric cycles
========================================= =====================================================

The checks below are made by the runs named in the last column.

=================== ================================================================== ==================
Check               Rule                                                               Runs
=================== ================================================================== ==================
Credit return       Every credit reaches the block two cycles after its result         ``workload``
Held fill           No result while the fill that the oldest request needs is held     ``slots``
Fill before use     A result comes after beat 1 of every line that it missed           ``slots``
Requested again     Each line lost at the L2 slice in a fabric reset is requested      ``reset_fabric``
                    again exactly once, in the order of the first requests
Stray miss          No miss request after both domains were in reset, until the        ``reset_both``
                    next sample request is accepted
Ready after reset   ``req_ready`` high within 300 core cycles of the last pin          ``reset_both``
                    rising
Full rate           A conflict-free stream over resident lines is taken at 990         ``conflicts``
                    requests or more per 1,000 core cycles
Idle slot           A miss on a slot whose count is zero is requested while an         ``slots``
                    older fill is held
Exact misses        The miss requests that a request makes are exactly its absent      ``slots``
                    lines, once from each pipe that reads them
=================== ================================================================== ==================

5. Stimulus
===========

Requests carry three quads, each on a view chosen from the run's scene.
Quad positions follow one of five patterns. The generator fills the
ignored bits of every quad slot with noise, and drives noise on
``req_data`` while ``req_valid`` is low. Some runs insert idle cycles and
withdraw a waiting request, as section 3.1 of the interface specification
allows.

=============== ===============================================================
Pattern         Pixels of a quad
=============== ===============================================================
Spread          Every coordinate random over the whole 16-bit range
Near            A 2 x 2 grid at a spacing of 1/2, 1, 2 or 4 texels
Offsets         Each pixel at a random offset of 0 to 64 texels from the first
One to one      A 2 x 2 grid one texel apart
Cursor          A raster walk over the view, two texels a request, with rare jumps
=============== ===============================================================

The directed steps use views of 256 x 128 texels at the frame origin. A
request there can send one pipe's two pixels to a chosen tile and every
other pixel to tile (0, 0), which is resident. Tiles eight columns apart
share a slot in both planes, luma tiles eight rows apart share only a
luma slot, and luma tiles 2r and 2r + 17 share only a chroma slot.

A core reset writes the whole scene again as the first access, offered
while the pin is still low. Every reset pin is held low for exactly the
minimum length of 32 cycles of the slower clock, unless a run says
otherwise.

6. Runs
=======

The runs are listed below, with the review cases of the Kickapoo-TEX
design review that each one covers.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Run
     - What it does and checks
     - Review cases
   * - ``workload``
     - Fills every line of three 64 x 32 views, one a quad slot, then streams
       4,000 conflict-free requests of a 1:1 raster walk, one offered every
       cycle. The shader core reads every cycle. Reports the rate, the
       largest hit latency and the rate of 1,500 requests of ordinary 1:1
       sampling at random positions.
     - DR-3, DR-9, DR-13, DR-17
   * - ``misses``
     - Random traffic on eight views of four contexts with L2 latencies of 1
       to 200 cycles, idle beats, ``miss_ready`` and ``fill_valid``
       back-pressure, request gaps and withdrawals, and a slow shader core. Offers
       a fill beat with no miss outstanding. Ends with the core clock at
       2.1 ns, above twice the fabric period: random traffic with beats back
       to back, then each pipe in turn missing alone while the L2 slice
       holds its fills, so that two fills of one pipe end within a core
       cycle, then two fabric resets in traffic. The line store's crossing
       assertions must hold.
     - DR-1, DR-18
   * - ``conflicts``
     - Puts pixel 1 of every token at each offset of up to 8 texels in
       either direction from pixel 0, for every phase of pixel 0 in an
       8 x 8 block, with random fractions, over resident lines. It does so
       inside a 256 x 128 view, and at the left and bottom edges of an
       8 x 21 and a 5 x 22 view, where clamped footprints use one or two
       banks and the two sitings move chroma against luma. Then eleven
       pixel offsets that give bank conflicts and two lines in one tag
       bank, on views of size 0, 1, 3 x 2, 8191 with wrap, a base that
       wraps at 2^47 and a pitch of 2^31 tiles, then random offsets.
       Streams 240 conflict-free requests over the edges of four small
       views, with one pixel of each token near an edge and the other within
       2.5 texels of it, so that most footprints clamp and repeat texels.
       The views start on odd rows and end on even ones, and most start in
       the last column of a tile and end in the first. Once the lines are resident the
       stream runs again at one request per cycle and its rate is checked.
     - DR-1, DR-3
   * - ``config``
     - Rewrites a view entry and a matrix, and separately an image base,
       while an earlier request waits 150 to 220 fabric cycles on a miss.
       Checks that the packet passed the waiting request. Mixes matrix and
       ignored packets between hits at full rate. Writes 36 matrices that
       each hold one coefficient alone, four for each of the nine, every one
       followed by a request with all pixels at one point. The model gives
       the point's input codes, and the coefficient takes any value whose
       product stays within 1,000 codes, with an offset that moves the
       output to a random code. Ends with random packets of every kind in
       random traffic.
     - DR-2, DR-4
   * - ``invalidate``
     - With line A resident, R1 reads A and waits on another line. A is
       refilled, and the image base, then the view entry, is written again
       with the same value. R1 must read the old A and every later request
       the new A. Ends with stale lines that no token holds.
     - DR-4, DR-16
   * - ``slots``
     - Each of the 64 slots of each plane in turn holds a resident line for
       a request X that waits behind an older miss, while the next request
       needs another line in that slot alone. For each pipe and plane, slot
       16 repeats the case with only that pipe missing and five hits queued
       between the miss and X, so that the next request's fill would land
       before X reads. Then each slot of both planes in turn stays idle
       while a request Z waits on a held fill with its lines in the same tag
       bank, and the misses of the next request, which needs that slot in
       every pipe, must come before the fill is released. Then, for each
       pipe, a hit
       behind a held fill, a miss on a busy slot followed back to back by a
       hit in another slot, and an image base for context 1 directly behind
       a sample of context 1 that waits on a busy slot. Ends with beat 1 of
       every line 20 cycles late, then of one line in four in random
       traffic. Last, after a reset of both domains, tokens whose two
       pixels need two lines with the same two low slot bits, first in
       chroma alone, then, after another reset, in luma alone. The second
       pixel's line is resident and has been rewritten in memory with no
       invalidation. Each pipe must request the two lines of its first
       pixel alone, 12 miss requests in all, and the second pixel must give
       the old content. The same follows in every tag bank with the two
       pixels' slots apart in slot bit 2 or 3, each way round, on a view
       whose corners lie in the two tiles.
     - DR-1, DR-2, DR-4, DR-16
   * - ``stereo``
     - Two 1920 x 1080 views side by side in a 3840-wide frame of one
       context. Consecutive quads alternate eyes over one raster walk.
     - DR-10
   * - ``credits``
     - The shader core stops reading with hits and with misses in flight, and
       reads slowly. Results must stop at exactly 18 outstanding and resume.
     - DR-5, DR-17
   * - ``reset_core``
     - Starts with two misses held at the L2 slice over a core reset, after
       which a request takes the same slot for another line. Then seven
       core resets in random traffic, one with no credit left and one with
       fills still due, and an eighth after which the scene leaves the
       image bases, the pitches and the matrix of context 1 at their reset
       value of zero. Each reset is followed by the scene as the first
       access.
     - DR-5, DR-12, DR-18
   * - ``reset_fabric``
     - Four fabric resets with only pipe 0 missing. The block first sees
       the pin low 1, 2 and 3 fabric edges after the last miss transfer,
       and once 2 edges after the sixth. Then a fill held at the L2 slice,
       an image base for its context and a fabric reset, after which the
       request must read the old line. Ends with three fabric resets in
       random traffic.
     - DR-18
   * - ``reset_both``
     - Both resets together at the minimum length, and once at three times
       the minimum. Once the fabric pin falls first and the core pin 10
       core cycles later, and the core pin rises first. Then eight resets in
       which the core pin falls 1 to 8 core cycles before the fabric pin
       rises, and twelve more, 2 to 13 cycles before, each after every line
       in flight has been filled, so that each pipe's fill count is far
       from zero.
     - DR-18
   * - ``reset_crossing``
     - A request that misses in every pipe and plane, with a core reset in
       each core cycle of its life, then a fabric reset in each fabric cycle.
       Checks for false misses and wrong results after each step.
     - DR-14, DR-18

The cases below come from the Kickapoo-TEX line store models and the
design review. Each is checked through the ports against the reference
model and the checks of section 4, in the run that is named.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Case
     - Run
   * - ``rst_fabric_n`` falls one fabric cycle after a miss transfer, for
       the minimum length. Each pending line is requested again exactly
       once, in its first order, and every result is right.
     - ``reset_fabric``
   * - A fill is held so that a slot stays busy, a sample of context 1
       waits on that slot, and an image base for context 1 follows at
       once. That sample reads the old base's lines and later samples the
       new base's.
     - ``slots``
   * - A sample that misses on a busy slot is followed back to back by a
       hit in another slot. Results stay in order.
     - ``slots``
   * - A's fill is held while B hits. B's result comes after A's.
     - ``slots``
   * - A misses with its fill held, an image base for A's context follows,
       then a fabric reset. The miss sent again equals the first, and A
       reads the old line.
     - ``reset_fabric``
   * - Beat 1 of a line comes 20 cycles late. No result that needs the line
       comes before it.
     - ``slots``
   * - A core reset with two misses outstanding at the L2 slice, then a
       request that takes the same slot. It reads the new line, and the old
       fills are dropped.
     - ``reset_core``
   * - ``rst_fabric_n`` falls, ``rst_core_n`` 10 cycles later, and they rise
       in the other order. ``req_ready`` rises, no stray miss comes and the
       results are right.
     - ``reset_both``
   * - R1 waits with line A resident and in use. A's memory is refilled and
       context 0's image base is written again with the same address. R2,
       accepted after the write, reads the new A, and steady requests to A
       do not keep the old line.
     - ``invalidate``
   * - The shader core model has exactly 18 return FIFO entries and returns
       each credit two cycles after the result. Throughput is measured only
       with it.
     - ``workload``, ``credits``

7. Figures
==========

The ``workload`` run prints the figures below as ``FIGURE name value``
lines. Rates count pixels returned per 1,000 core cycles, from the 200th
request of a phase to its last acceptance. The hit latency is the edge at
which the bench samples ``res_valid`` high less the edge at which it
sampled ``req_valid`` and ``req_ready`` high, taken over the conflict-free
stream.

================================ ===========================================
Figure                           Meaning
================================ ===========================================
``pixels_per_kcycle``            Rate of the conflict-free stream, at least 12,000
``hit_latency_cycles``           Largest hit latency, at most 18
``one_to_one_pixels_per_kcycle`` Rate of ordinary 1:1 sampling
``workload_start_ns``            Start of the steady stream, a window for power
``workload_end_ns``              Last acceptance of the steady stream
================================ ===========================================

8. Running
==========

Each run builds once in Verilator with ``--binary --timing`` and runs from
the project root. The same files run in the four-state simulator, also
from a random start state of ``ktex_top``. The model's known-value test
runs alone with ``tb/ktex_ref_test.sv`` as the top. The make targets of
the bench are described in the tools notes.

The file ``tests/cases/colour_matrix_runs.txt`` holds runs that are kept
as regressions, one a line as a test name and a seed, with ``#`` comments.
Each once passed on a copy of the RTL with a wrong chroma coefficient,
because the random matrices of that time clamped most outputs. They run
beside the twelve runs of seed 1 in both simulators.

The sign-off build splits Verilator's output into groups and splits long
functions. A function of the bench module that is kept out of line does
not compile in that form, so the bench module's functions are inlined.
Only the pure functions of ``ktex_ref_pkg`` are kept out of line, which
keeps the generated code small enough to build in about a minute.

9. Results
==========

The results below were taken on the frozen RTL. The twelve runs passed in
the sign-off bench check, which builds the bench with its own flags and
runs it with four jobs on a shared machine. The run times in the table
come from one such check and add up to 22 s. They were taken before the
``slots`` and ``misses`` runs gained their last parts, and were not taken
again. All twelve runs pass the sign-off bench check of run pipe-a0-so11.

================== ============ =============================================
Run                Run time     Result
================== ============ =============================================
``workload``       1.2 s        Pass, 12,000 and 8,747 pixels per 1,000 cycles, latency 17
``misses``         2.4 s        Pass
``conflicts``      2.8 s        Pass, edge stream of 200 requests in 200 cycles
``config``         2.0 s        Pass
``invalidate``     1.1 s        Pass
``slots``          3.9 s        Pass
``stereo``         1.4 s        Pass
``credits``        1.3 s        Pass
``reset_core``     0.7 s        Pass
``reset_fabric``   1.8 s        Pass
``reset_both``     1.7 s        Pass
``reset_crossing`` 2.0 s        Pass
================== ============ =============================================

The runs changed since run bench-2 (``conflicts``, ``config``, ``slots`` and
``reset_both``) were also run in Verilator with seeds 2 and 3, and the
``reset_both`` run with seeds 1 to 8. Every one passes, and the
``reset_both`` run fails on the design if its second set of overlapping
resets starts at an advance of 2 or 3 core cycles (run bench-3). The two
runs of ``tests/cases/colour_matrix_runs.txt`` pass with their seeds.

Before these changes, the twelve runs passed in the four-state simulator
with seeds 1 to 3, and the ``workload``, ``misses`` and ``reset_both`` runs
also from four random start states of ``ktex_top``. The changed bench has
not been run in the four-state simulator yet. The known-value test of the
model passes in Verilator.

The ``slots`` run ends with tokens that take two passes over a resident
line, and the ``misses`` run ends with the core clock at 2.1 ns. On the RTL
of commit 8e4e788 both ends fail in Verilator and in the four-state
simulator. There every pipe requests the resident line again for the second
pass, so each case makes 18 miss requests where 12 are due and the second
pixels return the rewritten content, and the line store's assertion on the
count copy fails in every pipe while every result and miss request is
right. Verilator prints each failed assertion and still ends the run with
``BENCH PASS`` and a zero exit status, so ``make test`` reads the failure
from the log. Both runs pass on the present RTL in Verilator with seed 1.

10. Mutants and coverage
========================

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic at each level. The pipe's mutants sit in pipe 0 of the top
level, under this bench. The runs caught the counts below on the frozen
RTL.

======= ============== ========== ========== ======================================
Level   Draw           Caught     Bar        Survivors
======= ============== ========== ========== ======================================
Top     All modules    28 of 30   26 of 30   Pointer clear of pipe 5, fill data
                                             bit 51 into luma bank 0 of pipe 0
Top     Control logic  19 of 20   14 of 20   ``core_running`` of pipe 5
Pipe    All modules    30 of 30   26 of 30   None, one replaced as proved equivalent
Pipe    Control logic  18 of 20   14 of 20   Pointer clear, read enable of chroma
                                             bank 2, one replaced as proved
                                             equivalent
======= ============== ========== ========== ======================================

Fill data bit 51 is bit 3 of a luma container, one of the six bits below
the code that the sampler ignores, so no port shows it. The pointer clear
of the reset handshake is read only while the core side waits after its
reset has ended, and every reset of the minimum length leaves that state
before the pin rises. Every pipe takes the same resets and leaves its reset
handshake in the same cycle, and ``req_ready`` waits for all of them, so a
``core_running`` held high in one pipe changes nothing at the ports. A
read enable held high while the wait queue holds a pass only adds reads
whose data no pass takes.

A false bank conflict on a clamped footprint, a slot that looks busy to a
miss while a token in its tag bank waits, and a fabric side that leaves its
reset without the core's restart point give right results. The edge stream
of ``conflicts``, the idle-slot sweep of ``slots`` and the overlapping
resets after filled lines in ``reset_both`` show them as a lost cycle, a
held miss and false misses. The busy bit of a slot shows only when a later
miss's fill is written before a waiting request reads the slot, which the
slot 16 case of ``slots`` arranges in context 2, whose matrix is BT.709. In
context 3, whose random matrix of that time clamped most outputs, the wrong
line read there still passed.

The sign-off coverage check reached 929 of 930 lines (99.9%) and 334 of
337 branches (99.1%) of the RTL. The line and branches missed are in the
reset handshake, where the core side would leave its reset still waiting
for the fabric side's acknowledgement. The acknowledgement arrives within
a few cycles of the core reset's start, so only a reset shorter than the
minimum length reaches that state, and no run applies one. The fabric
side's counterpart is reached by the ``reset_both`` resets in which the
core pin falls 1 to 8 core cycles before the fabric pin rises.

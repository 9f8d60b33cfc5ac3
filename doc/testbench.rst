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
========================== ===================================================

2. Run control
==============

Each run is selected by plusargs. The sign-off flow appends
``+period_ns`` last, and the bench uses it as the period of ``clk_core``.
The period of ``clk_fabric`` is fixed at 1.0 ns, and its first edge is
offset by 0.25 ns. The timescale is 1 ns / 1 ps.

================= ============ ================================================
Plusarg           Default      Meaning
================= ============ ================================================
``+test=NAME``    ``workload`` Run to perform, from section 6
``+seed=N``       1            Seed of the four random sources
``+period_ns=P``  0.6896       Period of ``clk_core`` in ns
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
it delivers. A fabric reset empties it, as it does the real slice. On
request it offers a beat with no miss outstanding.

3.3 Shader core
---------------

The shader core model has the real return FIFO of 18 entries. It reads
one entry a cycle, or at a random rate in the runs that ask for it, and
returns the credit of an entry on a registered ``res_credit``. The block
samples that credit two cycles after the result. The model is reset with
the core domain, so it returns no credit for a result sent before a core
reset.

3.4 Scoreboard
--------------

At each accepted request the bench updates the model's configuration
state or, for a sample request, computes the whole expected result word
from the configuration in effect and the memory content. Results are
compared in order, on all 600 bits, tags included. A core reset drops the
results still owed once its pin rises again.

3.5 Miss allowance
------------------

Each accepted sample request adds, for each pipe, one allowance to every
line that the pipe's token reads. Each miss request takes one allowance
from its line, and a miss on a line with none left is a false miss. A
fabric reset gives one more allowance to every line that the L2 slice
held and to every line whose fill ended in the last 16 fabric cycles,
since the block asks for those again. The sweep runs clear all
allowances between steps, once every port has been quiet for 40 fabric
cycles.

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
False miss                                A miss request needs an allowance of its line (section 3.5)
Core reset                                ``req_ready`` and ``res_valid`` low
Fabric reset                              ``miss_valid`` and ``fill_ready`` low
Unknown values                            ``req_ready``, ``res_valid``, ``miss_valid`` and ``fill_ready`` known outside reset, ``miss_data`` known when taken
First access                              The bench offers a request in the first cycle that ``req_ready`` allows after a core reset
Progress                                  A request, result, miss or fill beat within 6,000 core cycles while the block holds credits and has work
Fill acceptance                           A fill beat taken within 3,000 fabric cycles
========================================= =====================================================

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

A core reset writes the whole scene again as the first access, offered
while the pin is still low. Every reset pin is held low for exactly the
minimum length of 32 cycles of each clock, unless a run says otherwise.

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
       a fill beat with no miss outstanding.
     - DR-1
   * - ``conflicts``
     - Eleven pixel offsets that give bank conflicts and two lines in one
       slot, on views of size 0, 1, 3 x 2, 8191 with wrap, a base that wraps
       at 2^47 and a pitch of 2^31 tiles, then random offsets.
     - DR-1, DR-3
   * - ``config``
     - Rewrites a view entry and a matrix, and separately an image base,
       while an earlier request waits 150 to 220 fabric cycles on a miss.
       Checks that the packet passed the waiting request. Mixes matrix and
       ignored packets between hits at full rate, then random packets of
       every kind into random traffic.
     - DR-2, DR-4
   * - ``invalidate``
     - With line A resident, R1 reads A and waits on another line. A is
       refilled, and the image base, then the view entry, is written again
       with the same value. R1 must read the old A and every later request
       the new A. Ends with stale lines that no token holds.
     - DR-4, DR-16
   * - ``stereo``
     - Two 1920 x 1080 views side by side in a 3840-wide frame of one
       context. Consecutive quads alternate eyes over one raster walk.
     - DR-10
   * - ``credits``
     - The shader core stops reading with hits and with misses in flight, and
       reads slowly. Results must stop at exactly 18 outstanding and resume.
     - DR-5, DR-17
   * - ``reset_core``
     - Seven core resets in random traffic, one with no credit left, one with
       fills still due. Each is followed by the scene as the first access.
     - DR-5, DR-12, DR-18
   * - ``reset_fabric``
     - A fabric reset with only pipe 0 missing, after which the lost lines
       must be requested again in their order, then three fabric resets in
       random traffic.
     - DR-18
   * - ``reset_both``
     - Both resets together at the minimum length, once at three times the
       minimum, and once overlapped with the fabric first.
     - DR-18
   * - ``reset_crossing``
     - A request that misses in every pipe and plane, with a core reset in
       each core cycle of its life, then a fabric reset in each fabric cycle.
       Checks for false misses and wrong results after each step.
     - DR-14, DR-18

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

9. Results
==========

The results below were taken with Verilator 5.046 on the RTL that
elaborates with this bench, one run at a time on one thread, on a shared
machine with a load of about 12. The eleven runs take 30 s together. The
same runs pass in the four-state simulator with seeds 1 to 4.

================== ============ =============================================
Run                Run time     Result
================== ============ =============================================
``workload``       1.3 s        Pass, 12,000 and 8,747 pixels per 1,000 cycles, latency 17
``misses``         4.8 s        Pass
``conflicts``      2.1 s        Pass
``config``         3.7 s        Pass
``invalidate``     2.0 s        Pass
``stereo``         2.1 s        Pass
``credits``        2.4 s        Pass
``reset_core``     1.6 s        Pass
``reset_fabric``   3.5 s        Pass
``reset_both``     2.7 s        Pass
``reset_crossing`` 3.5 s        Pass
================== ============ =============================================

From a random start state of ``ktex_top`` the block sends miss requests for
random line addresses about 10 ns after both reset pins rise, before any
sample request is accepted. The miss-allowance check reports them in three
of the eleven start states tried, and every run fails from those states.

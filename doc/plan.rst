.. ===========================================================================
.. plan.rst : design plan of the multi-view sampler
.. ===========================================================================

=================
Kickapoo-TEX plan
=================

1. Design
=========

Kickapoo-TEX is the multi-view packed-video sampler in the texture unit of
a headset SoC. There is one per shader core and four per GPU. It samples
frame-packed 4:2:0 video bilinearly, converts each pixel to RGB and returns
twelve pixels for each sample request. The Kickapoo-TEX interface
specification defines its ports, formats and arithmetic. This plan sets out
how the block is built, clocked, reset, floorplanned and signed off.

The block is hardened at two levels. The top level ``ktex_top`` holds the
request distributor, the packet decoder, the fill distributor, the miss
arbiter and the result gather. Six copies of the partition ``ktex_pipe`` do
the sampling. Each pipe takes P = ``PIXELS_PER_PIPE`` pixels per core cycle.
P is 2, and the design also builds at P = 1.

The main figures are listed below.

================================ ============================================
Item                             Value
================================ ============================================
Process                          ASAP7
Core clock ``clk_core``          1.45 GHz, 0.6896 ns
Fabric clock ``clk_fabric``      1.0 GHz, asynchronous to the core clock
Pipes                            6, each taking P pixels per core cycle
Throughput without conflicts     6P pixels per core cycle
Hit latency                      17 core cycles at P = 2, 18 at P = 1
Top level                        about 30,000 cells
Pipe                             about 45,000 cells at P = 2
SRAMs                            60, ten in each pipe
================================ ============================================

At P = 1 a pipe is about 40% smaller and the block returns 6 pixels per core
cycle.

SRAMs, clock gates and synchronizers sit only behind the wrappers in the
table below. SRAM clocks are gated by access.

===================== ============================== ==========================
Wrapper               Contents                       Use
===================== ============================== ==========================
``ktex_texel_ram``    fakeregfile_128x64, one access Texel bank, written on
                      clock gate on each port        ``clk_fabric``, read on
                                                     ``clk_core``
``ktex_view_ram``     fakeram_32x46, one access      Half of the view table,
                      clock gate                     4 contexts by 8 views
``ktex_clock_gate``   ICG with test enable           All gated clocks
                      ``scan_en``
``ktex_sync``         Two flops                      Qualifiers and Gray codes
                                                     that cross domains
``ktex_reset_sync``   ``ktex_sync`` with             Each reset pin
                      ``scan_mode`` bypass
===================== ============================== ==========================

Each pipe has eight texel banks, four for luma and four for chroma, and two
view-table SRAMs.

2. Clocks, resets and modes
===========================

2.1 Clocks and modes
--------------------

The two clocks and their timing targets are listed below. Setup uncertainty
is 3% of each period. Timing is closed at SS, 0.63 V and 100 C with 5% OCV,
and hold also at FF.

============== =========== ========== ===================== ==================
Clock          Frequency   Period     Setup uncertainty     Hold uncertainty
============== =========== ========== ===================== ==================
``clk_core``   1.45 GHz    0.6896 ns  20.7 ps               8 ps
``clk_fabric`` 1.0 GHz     1.0 ns     30 ps                 8 ps
Both, shift    100 MHz     10 ns      300 ps                8 ps
============== =========== ========== ===================== ==================

The block is timed in two modes. Full scan and clock gating are in both.

======== ============== ============== =========== ============= =============
Mode     ``clk_core``   ``clk_fabric`` ``scan_en`` ``scan_mode`` Use
======== ============== ============== =========== ============= =============
func     0.6896 ns      1.0 ns         0           0             Operation
shift    10 ns          10 ns          Timed       1             Scan load and
                                                                 unload
======== ============== ============== =========== ============= =============

Shift mode times ``scan_en`` as an input of both clocks, for setup and
hold, at the scan budget of section 2.2. It reaches the scan enable of
every flip-flop and the test enable of every clock gate, so a slow or
early enable would fail the tester's patterns. Its paths from the delay
on one clock to the registers of the other are bounded to one period and
have no hold check, because each domain's registers are timed against
their own clock's delay. The pipes' timing views carry the arcs of
``scan_en``, so the top level times it into each pipe. ``scan_mode``
stays 1 by case analysis in shift mode, because it changes only between
test sessions and never during a pattern.

2.2 Port budgets
----------------

Port budgets are external delays measured from the mean clock arrival. The
part of the period left inside the block, after the external delay and the
setup uncertainty, is given below.

============== ============ ================= ===================
Ports          Clock        External delay    Inside the block
============== ============ ================= ===================
``req_*``      core         310 ps            359 ps
``res_*``      core         275 ps            394 ps
``fill_*``     fabric       500 ps            470 ps
``miss_*``     fabric       500 ps            470 ps
``scan_*``     shift        30% of 10 ns      about 6.7 ns
============== ============ ================= ===================

The scan budget covers ``scan_en`` as well as the chain ports. At the top
level the path from the port to a pipe's registers is timed whole, through
the pipe's view, against the 10 ns period.

The scan ports carry data only in shift mode. In functional mode
``scan_out`` is false for setup at the top level, since it has no defined
value there and the proofs take it off both sides, and ``scan_in`` is
false for setup because it reaches only the scan inputs of flip-flops,
which ``scan_en`` at 0 deselects. Neither
level's RTL reads ``scan_in``, and the equivalence proofs of both final
netlists against the RTL, run with ``scan_en`` at 0, show that no register
or output depends on it. The chains enter at the pipes, as the frozen RTL
connects them, so ``scan_in[3]`` crosses the die to the far pipe of the
south row without a register. The chains also pass from one pipe's
``scan_out`` to the next pipe's ``scan_in`` through the top; inside the
pipe ``scan_in`` again reaches only scan inputs, and the proof of the
pipe's final netlist with ``scan_en`` at 0 shows that nothing else depends
on it, so these links are false for setup in functional mode too. Shift
mode times these wires at its own period, and hold stays checked in both
modes.

2.3 Crossings
-------------

The crossings between the clocks use three schemes. They are listed
below.

=================== ============== ======================================== ===========
Crossing            Direction      Scheme                                   Place
=================== ============== ======================================== ===========
Reset pins          Into each      Two-flop synchronizer, ``scan_mode``     Top level
                    domain         bypass
Miss requests       Core to        Asynchronous FIFO with Gray pointers     Each pipe
                    fabric
Fill completions    Fabric to      Gray count of complete lines through     Each pipe
                    core           a two-flop synchronizer
Texel data          Fabric to      Held stable in the texel SRAMs, read     Each pipe
                    core           only after the fill count shows the
                                   line complete
Reset status and    Both           Two-flop synchronizer                    Each pipe
acknowledge
=================== ============== ======================================== ===========

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
one core period, 0.6896 ns, with ``set_false_path -hold``. The bound keeps
the bits of a Gray pointer or count within one core period of each other at
the synchronizer.

2.4 Resets
----------

Each reset pin is sampled by a two-flop synchronizer in its domain at the
top level. ``scan_mode`` holds the synchronizer output inactive. All
registers have synchronous resets, and both clocks run during reset. The top
level distributes each synchronized reset to the pipes through one timed
register for each pipe, and each pipe registers it once more before its
fan-out.

================== ============ ================================================
Reset              Domain       Clears
================== ============ ================================================
``rst_core_n``     Core         Request distributor, packet decoder, result
                                gather, credit counts, and the core side of the
                                pipes with configuration and line store
``rst_fabric_n``   Fabric       Fill distributor, miss arbiter and the fabric
                                side of the pipes
================== ============ ================================================

The pointers and counts that one domain sends to the other are the
exception to a plain reset. When a domain enters reset it raises its status
first and freezes its outgoing pointers and counts. The other domain
synchronizes the status and registers an acknowledge that it now ignores
them, and it clears its side of the crossing. Only when the
acknowledge has come back through a synchronizer does the resetting domain
clear its pointers and counts. The status falls once the reset is released
and the pointers are cleared, and the domain uses the crossing again once
the acknowledge has fallen. The acknowledge logic keeps working while its
domain is itself in reset, which lets the handshake complete when both
domains are in reset.

``req_ready`` stays low until every pipe reports ``preq_running``, which a
pipe raises once its core side is out of reset.

2.5 Minimum reset length
------------------------

The minimum length of each reset is the number of edges from the fall of
the pin to the point at which the handshake is complete and the cleared
pointers have settled in the synchronizers of the other domain. All
synchronizers have two flops, and an asynchronous input may just miss the
first edge. Each synchronizer therefore counts three edges.

The steps of a core reset are listed below.

=== =================================================== ========= ========
No. Step                                                Clock     Edges
=== =================================================== ========= ========
1   Pin through the top-level synchronizer              Core      3
2   Top-level register and pipe reset register          Core      2
3   Clearing edge, which raises the status and freezes  Core      1
    the pointers
4   Status through a fabric-side synchronizer           Fabric    3
5   Fabric side registers its acknowledge               Fabric    1
6   Acknowledge through a core-side synchronizer        Core      3
7   Core side clears its pointers and counts            Core      1
8   Cleared pointers through the fabric-side            Fabric    3
    synchronizers
=== =================================================== ========= ========

A core reset thus needs 10 core edges and 7 fabric edges. The steps of a
fabric reset mirror them and are listed below.

=== =================================================== ========= ========
No. Step                                                Clock     Edges
=== =================================================== ========= ========
1   Pin through the top-level synchronizer              Fabric    3
2   Top-level register and pipe reset register          Fabric    2
3   Clearing edge, which raises the status and freezes  Fabric    1
    the fill count and read pointer
4   Status through a core-side synchronizer             Core      3
5   Core side raises its acknowledge, four edges after  Core      4
    the status arrives
6   Acknowledge through a fabric-side synchronizer      Fabric    3
7   Fabric side clears its fill count and read pointer  Fabric    1
8   Cleared values through the core-side                Core      3
    synchronizers
=== =================================================== ========= ========

A fabric reset needs 10 fabric edges and 10 core edges. The interface
specification, section 8.3, asks for at least 32 cycles of each clock, which
is 32 periods of the slower clock. The core sequence has 17 steps and the
fabric sequence 20, each of one period, so both fit in 32 periods of the
slower clock, whichever clock that is.

At the nominal clocks the core sequence takes 10 x 0.6896 + 7 x 1.0 =
13.9 ns and the fabric sequence 10 x 1.0 + 10 x 0.6896 = 16.9 ns, against
32 ns of reset. The margin of at least 15 ns leaves room for a deeper reset
tree in either level. The release travels through the same synchronizer and
registers as the assertion, so steps 1 and 2 delay the reset window in the
pipes without shortening it. The count is thus conservative by five edges.

The release of a reset that includes the core domain is counted in the same
way, from the rise of the last reset pin to ``req_ready``. The steps are
listed below.

=== =================================================== ========= ========
No. Step                                                Clock     Edges
=== =================================================== ========= ========
1   Pin through the top-level synchronizer              Core      3
2   Top-level register and pipe reset register          Core      2
3   Core side leaves its cleared state, and its status  Core      1
    falls
4   Status through a fabric-side synchronizer           Fabric    3
5   Fabric side drops its acknowledge                   Fabric    1
6   Acknowledge through a core-side synchronizer        Core      3
7   Core side runs and raises ``preq_running``          Core      1
8   Pipe running register of the request distributor    Core      1
9   ``req_ready`` register                              Core      1
=== =================================================== ========= ========

The release takes 12 core edges and 4 fabric edges, at most 16 periods of
the slower clock, which the interface specification, section 8.1, states
as its bound. Where the fabric pin rises last, the core side has not
waited for it, so the bound counted from the core pin holds. A fabric
reset alone leaves ``preq_running`` high.

2.6 Reset behaviour
-------------------

A core reset alone clears the requests in flight, their results, the
configuration state and the line store. ``req_ready`` and ``res_valid`` are
low and ``res_credit`` is ignored. The result credit count returns to
``RESULT_CREDITS``, which matches the shader core only because the shader
core resets its request issue, return FIFO and credit return with the same
reset. The fabric side keeps running. Once it sees the core status, it
empties its side of the miss FIFO and returns its fill count to zero. Misses
that it has already taken from the FIFO still go to the L2 slice, and their
fills are accepted and dropped.

A fabric reset alone clears the misses and fills in flight, the fill
distributor and the miss arbiter. ``fill_ready`` and ``miss_valid`` are low.
The core side keeps its tokens and line store, ignores the fill count
while the fabric status is high, and empties its side of the miss FIFO. Once
the status falls, each pipe sends the misses of all slots that are not yet
filled again, in their original order. A line that had one beat written is
filled again in full, and no token is released before its lines are
complete.

Both resets together run both sequences side by side. Neither handshake
waits for the other domain to leave reset, because the acknowledge logic of
each domain works during its reset. The block starts empty once both
are released, in either order. A request accepted before the fabric reset
ends waits for its fills.

The fabric side keeps its miss pointers and fill count cleared in every
cycle from the core status to the fall of its own acknowledge, except
while it shows its own status. A fabric reset that ends just as a core
reset begins may leave the fabric side holding a restart point from before
the core reset, because the core's acknowledge of the fabric reset falls
only after its status rises. That restart point is cleared at the first
edge after the fabric status falls, before any miss is issued.

2.7 Clock trees
---------------

Each level builds its own trees from its clock pins. The pipe's tree drives
its registers, clock gates and a buffer beside each SRAM clock pin, and its
timing views carry the mean insertion delay from each clock pin to its
registers, extracted and with a 40 ps edge at the pin. The top's tree starts
at the clock ports on the west edge and drives the top's registers and
clock gates and the twelve clock pins of the six pipes. A pipe's clock pin
is a sink whose insertion delay is the pipe's own, so the tree reaches the
pipe's pins early by that much, and the pipes' registers are clocked with
the top's.

The targets of the top's tree are derived from the limits below.

==================================== ========== ==================================
Target                               Value      Derived from
==================================== ========== ==================================
Clock slew at a register, slow       45 ps      60 ps limit, less a quarter for
corner, on placement estimates                  the wires that routing adds
Clock slew on the global routes      45 ps      The same, judged again before the
                                                hold repair
Skew of the top's registers          30 ps      Port registers within 34.5 ps (5%
                                                of the core period) of the mean
Pipe clock pin                       Mean top   Pipe registers clocked with the
                                     arrival    top's, so that the pipe's half
                                     less the   period port budgets hold across
                                     pipe's     the boundary
                                     latency
==================================== ========== ==================================

The tree builder alone relaxed its slew aim to 1.6 times the limit and left
the gated branches of the request unit and the gather on small buffers, so
the built tree is repaired to the slew and skew targets after it is built
and again on the extracted wires after routing. Hold buffers that the repair on
the global routes placed for a tree that later moved are taken out again
by a scripted ECO on the routed layout where their paths miss setup and
their hold is met with room to spare, judged from one timing session for
each corner as sign-off judges them. The same ECO moves the request
unit's ready decision (``req_ready`` and ``word_ready`` with the last gates
before them) next to the header pins, and clocks both registers from a
tree net within 15 ps of the mean arrival: their inputs mix port paths,
which count from the mean arrival, with paths from the credit registers.
On their own branch they were clocked 94 ps before the mean. The move is
made only for a miss of more than 20 ps. For a smaller miss the registers
stay where they are, and each buffer with an edge slower than 50 ps on
their late paths is sized up to a BUFx12f, since moving the decision for a
few picoseconds left its other inputs on long wires in B0. Where no tree
net within reach comes nearer the mean, as for both registers in the B0
top of run top-b0-r12, each takes a clock buffer at its clock pin if its
outputs keep 40 ps, twice the buffer's delay, and the hold round after the
move mends its inputs' hold (run top-b0-r14). A clock gate of port
registers that clocks them over 20 ps late, and that no tree net within
80 um may move, is sized up to the smallest larger ICG that brings them
within 20 ps with the same margins. In the B0 pipe
a scripted ECO sizes the buffers between each view SRAM's clock gate and
its clock pin by the SRAM inputs' setup and hold, because the tree clocks
those SRAMs about 100 ps ahead of the registers from whose mean arrival
the request ports' budget counts. A pipe clock pin
that arrives more than 10 ps later than its aim is moved to an earlier tree
net within 60 um. The insertion delay and skew of each level, at each
corner and mode, are written by ``make clock-trees``. Those of the A0
layouts of run top-a0-r11 in functional mode (run checks-a0-3) are listed
below, as the mean latency at the registers and the spread between the
earliest and the latest.

============================ ========= ========= ========= ========= ========= =========
Clock and level              Slow      Slow      Typical   Typical   Fast      Fast
                             latency   skew      latency   skew      latency   skew
============================ ========= ========= ========= ========= ========= =========
``clk_core``, top            604.6 ps  68.3 ps   451.1 ps  51.1 ps   363.6 ps  46.3 ps
``clk_core``, pipe           304.7 ps  44.3 ps   218.4 ps  32.7 ps   169.6 ps  26.8 ps
``clk_core``, pipe clock     273.0 ps  19.5 ps   215.1 ps  16.3 ps   182.7 ps  18.5 ps
pins at the top
``clk_fabric``, top          560.5 ps  17.4 ps   427.6 ps  15.2 ps   353.1 ps  23.0 ps
============================ ========= ========= ========= ========= ========= =========

The top's skew at the slow corner still exceeds its 30 ps target, but the
registers at the ports now lie within 34.5 ps of the mean at every corner
(run top-a0-so3); in run top-a0-r7 the request word's came up to 67.6 ps
late. A tree built to 30 ps of skew took from the request unit the skew
that its input paths need, and was not kept (run top-a0-r8).

3. Top level
============

3.1 Units
---------

The units of ``ktex_top`` are listed below.

====================== ========== ==============================================
Unit                   Clock      Function
====================== ========== ==============================================
Packet decoder         Core       Forms the tokens of a request word and splits
                                  each configuration packet
Request distributor    Core       Sends tokens to the six pipes along the spine
                                  and keeps the input FIFO credits of each pipe
Result gather          Core       Holds the result queues and quad tags, loads
                                  the result register and keeps the result
                                  credits
Miss arbiter           Fabric     Takes misses from the pipes in turn, drives
                                  ``miss_*`` and records the pipe of each miss
Fill distributor       Fabric     Steers both beats of each line to the pipe
                                  that asked for it, in miss order
====================== ========== ==============================================

Sample tokens carry no quad tag. The gather keeps the three tags of each
request in its reserved entry and returns them with the result.

3.2 Credits
-----------

Two credit loops govern the core side. The top level holds 8 input FIFO
credits for each pipe after a core reset. It sends a token only while it
holds a credit for that pipe, and each cycle with ``preq_credit`` high
returns one. The loop from a send to its returned credit is about six
cycles, two spine stages each way and two in the pipe. Eight credits
therefore keep one token per cycle moving.

The result credit count is ``RESULT_CREDITS`` after a core reset. A credit is
taken when the gather sends a result, not when the request is accepted, as
the interface specification, section 4.2, states. The count limits the
results that the shader core holds, not the requests inside the block.

3.3 Result queues
-----------------

The gather has one result queue for each pipe, 96 bits wide, and one tag
queue. Each accepted sample request reserves one entry in each queue,
because a request sends one sample token to each pipe and the results of a
pipe cannot be held back. A single reservation count covers all queues.
``req_ready`` is low when no entry is free. The gather loads the result
register straight from the queue heads once all six heads hold the result
of the request and a result credit is available. The entry is freed at that
edge.

The depth rule is that each queue has at least as many entries as the hit
latency in cycles plus one. An entry is then always free for a conflict-free
stream of one request per cycle, with one entry to spare for a cycle in
which the gather waits for a credit. The queues have 20 entries at P = 2.
Eighteen serve a conflict-free stream, whose freed entry reaches
``req_ready`` two cycles after its result is sent, and two more let one
pipe run two cycles behind the others.
With fewer entries the throughput falls to about D / 18 requests per cycle
for D entries. Eight entries would give about 5 pixels per cycle.

3.4 Packet decoder
------------------

The decoder turns each request word into tokens in the format of the
interface specification, section 10. Configuration tokens go to all six
pipes in the same cycle, in order with the sample tokens.

=================== ================================== ======================
Request word        Tokens                             Sent to
=================== ================================== ======================
Sample request      One sample token (op 0) with       Pipe k, pixels 2k
                    the pixels' view and context       and 2k+1
View entry, op 0    One view-entry token (op 1)        All pipes
Colour matrix, op 1 Three tokens, rows R, G and B      All pipes
                    (ops 2 to 4)
Image base, op 2    Luma-base token (op 5), then       All pipes
                    chroma-base token (op 6)
Op 3                None                               None
=================== ================================== ======================

The input register loads the request word at the acceptance edge. The
decoder works on the registered word and loads the first spine register in
the next cycle. The token fields of a sample request are fixed bit slices of
the word, and only configuration packets need a selection. A packet that
needs several tokens stays in the input register and sends one token per
cycle, and ``req_ready`` stays low until its last token leaves.
Configuration packets reserve no result entry.

4. Pipe
=======

4.1 Stages
----------

Each pipe passes its tokens through the stages below, in order.

===================== ======= =====================================================
Stage                 Cycles  Work
===================== ======= =====================================================
Input FIFO            0       8 entries, bypassed when empty
View table            1       Reads the view entry of the token context and view
Address map           2       Forms XF and YF and the chroma positions
Clamp and siting      1       Clamps to the view, applies chroma siting, adds the
                              origin
Bank map and tags     1       Tiles, slots, banks and words, tag lookup, counts,
                              miss allocation and conflicts
Wait queue            0       Holds tokens whose lines are not filled, bypassed
                              when empty
Texel read            2       Bank read, then only the bank select before a register
Bilinear              2       Horizontal blend, then vertical blend and rounding
Colour conversion     2       Matrix products, then sums, offset, rounding and
                              clamp
===================== ======= =====================================================

Each configuration token writes its state at the stage that reads it. View
entries are written at the view table, image bases at the tag stage and
matrix rows at the colour conversion. Tokens ahead of it thus see the old
state and tokens behind it the new. View-entry and base tokens also
invalidate their context at the tag stage.

4.2 Latency
-----------

The hit latency is counted as in the interface specification, section 7.
The stage budget at P = 2, on a hit without conflicts, is listed below with
the edge at which the last register of each stage loads. The acceptance
edge is edge 0.

========================= ======= ======== ==================
Stage                     Level   Cycles   Last register at
========================= ======= ======== ==================
Input register            Top     1        Edge 0
Decode and spine          Top     2        Edge 2
View table                Pipe    1        Edge 3
Address map               Pipe    2        Edge 5
Clamp and siting          Pipe    1        Edge 6
Bank map and tags         Pipe    1        Edge 7
Texel read                Pipe    2        Edge 9
Bilinear                  Pipe    2        Edge 11
Colour conversion         Pipe    2        Edge 13
Spine return              Top     2        Edge 15
Gather                    Top     1        Edge 16
========================= ======= ======== ==================

The top level takes 6 cycles and the pipe 11, 17 in all. The count
includes the acceptance cycle, in which the input register loads, and ends
with the result register loaded at edge 16. The shader core samples the
result at edge 17, which is the hit latency of 17 cycles against the limit
of 18. At P = 1 the pipe takes the
second pixel of a token one cycle after the first, and the spare cycle
absorbs it.

4.3 Line store
--------------

Each plane of a pipe holds 64 lines, direct-mapped, with the slot formed
from the tile position and hashed with the view and context. The rules are
those of the interface specification, sections 6.2 and 6.4, and are
summarised here.

* A tag holds the context and the tile position, not the 47-bit line
  address. An image-base write invalidates the context, so a tile position
  names one line between invalidations.
* Each slot counts the tokens past the tag lookup that have not yet read it.
  A token whose line is resident or already requested hits and takes a
  count.
* A miss takes only a slot whose count is zero. A miss on a busy slot waits
  at the tag lookup and is replayed there, and the pipe stops taking tokens
  until the count reaches zero.
* An invalidation marks all slots of its context stale as it passes the
  tag lookup. A stale slot never hits, is free at once when its count is
  zero, and otherwise makes a token wait as a busy slot does.
* A fill writes only the slot that its miss allocated. No token reads the
  new line until both beats are written and the fill count shows it.
* Tokens leave the line store in order, each once all of its lines are
  filled.

4.4 Bank conflicts
------------------

Bank conflicts are defined in the interface specification, section 6.3.
Each plane has four banks, and the bank of a texel is 2 y[0] + x[0]. A
conflict holds the pipe for one cycle. A clamped footprint only repeats a texel
within one word and is no conflict. At P = 1 there are none. The pixels of
a token that need two different lines with the same two low slot bits, in
one plane, go through in two passes.

The throughput of 12,000 pixels per 1,000 cycles at P = 2 is measured on a
conflict-free workload, as the same section defines it. The workload fills
the lines that it reads before it is measured, and then issues one request
per cycle whose pixel pairs have no bank conflict and need no two different
lines with the same two low slot bits in one plane. It runs with a return
FIFO of 18 entries and the credit return delay of the shader core. The rate
at 1:1 sampling is reported beside it. There a pair one texel apart
conflicts when x0 mod 8 is 6 or 7, which is a quarter of the tokens and
gives about 9.6 pixels per cycle.

5. Floorplan
============

.. include:: floorplan.rst

6. Sign-off levels and budgets
==============================

6.1 Levels
----------

Each hardened level has a sign-off configuration with two variants,
``a0`` and ``b0``. The variants share the RTL and differ in outline and pin
placement. The levels and their budgets are listed below.

============= ========================== ====== ========= ====== ========== ==========
Level         Configuration              Copies Planned   IR     Signal     Supply
                                                cells     share  layers     layers
============= ========================== ====== ========= ====== ========== ==========
``ktex_pipe`` ``signoff/ktex_pipe.toml`` 6      45,000    1.5%   M1 to M5   Pins on M5
``ktex_top``  ``signoff/ktex_top.toml``  1      30,000    1.5%   M1 to M7   M8 and M9
============= ========================== ====== ========= ====== ========== ==========

The sign-off limits state 90,000 cells for the pipe and 60,000 for the top
level as the planned size, twice the estimates of section 7. This plan sizes
the partitions from the estimates and from the first synthesis.

6.2 Targets
-----------

The physical and performance targets of both levels are listed below.

==================================== ==============================================
Target                               Value
==================================== ==============================================
SLVT cells                           At most 35% of cells
Pipe utilization at RTL freeze       61% in A0, about 65% in B0
Channel between partitions           At most 12 um
Static IR drop                       At most 3% per rail, 1.5% top, 1.5% pipe
SRAM power for the IR analysis       3 mW per fakeregfile_128x64, 1 mW per
                                     fakeram_32x46
Throughput                           At least 12,000 pixels per 1,000 core cycles
Hit latency                          At most 18 core cycles
==================================== ==============================================

Each pipe carries 26 mW of SRAM power in the IR analysis, and the block
156 mW. The SRAM clocks are gated by access. The clock power of an SRAM,
about 2.7 pJ a cycle on each port, thus comes only with its accesses.

7. Sizing
=========

7.1 Estimates
-------------

The cell estimates of the top level are listed below.

========================================== =============
Unit                                       Cells
========================================== =============
Input register and packet decoder          2,000
Request distributor and pipe credits       3,000
Result queues, 6 by 20 entries of 96 bits  15,000
Spine return registers                     2,000
Gather, tag queue and result register      3,000
Miss arbiter and order queue               1,500
Fill distributor                           1,000
Reset synchronizers and distribution       500
Buffers and clock tree                     2,000
Total                                      30,000
========================================== =============

The cell estimates of one pipe at both values of P are listed below.

========================================== ============= =============
Unit                                       P = 2         P = 1
========================================== ============= =============
Input FIFO and token decode                1,500         1,200
View table port and configuration          2,500         2,500
Address map                                5,000         2,500
Clamp and siting                           2,500         1,300
Bank map, tags and counts                  11,000        7,000
Wait queue and miss FIFO                   4,000         3,000
Fill write and fill count                  1,500         1,500
Texel read and bank select                 3,000         1,500
Bilinear filter                            4,500         2,300
Colour conversion                          7,500         3,800
Clock gates, synchronizers and buffers     2,000         1,400
Total                                      45,000        28,000
========================================== ============= =============

7.2 Choice of P
---------------

P is set from the first synthesis. It takes the value, 1 or 2, whose pipe
comes nearest about 45,000 cells and whose block, six pipes and the top
level, comes nearest about 300,000. Area is taken from that synthesis and
never below 0.13 um2 per cell. The smallest scan flop of the kit alone
takes 0.36 um2.

The measured figures are listed below, from the run records pipe-s1,
top-s1, pipe-p1s and synth-cg in ``runs/``. The first synthesis mapped
every enable to a hold multiplexer. Clock gating is one of the
specification's targets, and with gates inferred on sets of 16 bits or
more the result queues and wait queues lose most of their multiplexers.

=============================== ==== ============ ============ ============ ============
Run                             P    Pipe cells   Top cells    Block cells  um2 per cell
=============================== ==== ============ ============ ============ ============
First synthesis, no gating      2    55,337       46,375       378,397      0.145
Same RTL, no gating             1    39,074       52,429       286,873      n/a
Clock gating on 16 bits or more 2    43,418       28,074       288,582      0.159
=============================== ==== ============ ============ ============ ============

P is 2. With clock gating the pipe is 3.5% under 45,000 cells and the
block 3.8% under 300,000, while P = 1 would give a pipe of about 30,000
cells and a block of about 210,000. Cell counts exclude the SRAMs.

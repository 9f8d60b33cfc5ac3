.. ===========================================================================
.. model.rst : model checks of the line store protocol
.. ===========================================================================

==========================================
Kickapoo-TEX line store models
==========================================

1. Scope
========

Two Murphi models check the line store of one sampler pipe against the
Kickapoo-TEX interface specification, sections 5, 6.2 to 6.4 and 8. The
message model covers the traffic between the core side, the fabric side
and the L2 slice, with both resets. The pipeline model covers the core
side cycle by cycle at P = 2. Both are explicit-state models checked by
Rumur at the smallest sizes at which requests collide in a slot.

2. Message model
================

2.1 Messages
------------

The file ``model/line_store_messages.m`` treats each crossing as a value
that the other side sees after an arbitrary delay, independently of the
other crossings. The messages are listed below.

==================== ============== ============== ==========================================
Message              From           To             Carried as
==================== ============== ============== ==========================================
Miss                 Core           Fabric         Entry of the two-entry miss FIFO and its write pointer
FIFO read            Fabric         Core           Read pointer of the miss FIFO
Miss request         Fabric         L2             One request register, taken in order
Fill beat            L2             Fabric         Beat 0 then beat 1 of the oldest miss
Fill count           Fabric         Core           Count of completed fills, modulo 4
Reset status         Either side    Other side     Level, high while the side resets
Acknowledge          Either side    Other side     Level, high while the side answers a reset
==================== ============== ============== ==========================================

A fill writes the texel banks from the fabric side. The core marks the
slot filled when it counts the fill, and it takes fill counts in miss
order.

2.2 Reset handshake
-------------------

The model implements the handshake below for each domain. The resetting
side runs the steps in the left column and the other side answers with
the steps in the right column.

==== ================================================ ================================================
Step Resetting side                                   Other side
==== ================================================ ================================================
1    Raises its status and freezes its pointers       Sees the status, stops using the resetting side's pointers
2                                                     Clears its own pointers and raises its acknowledge
3    Sees the acknowledge and the other side's        
     pointers at zero, then clears its own pointers
4    Lowers its status once its reset input is high   
5                                                     Sees the status low and the resetting side's pointers at zero, then lowers its acknowledge
6    Sees the acknowledge low and resumes             Resumes
==== ================================================ ================================================

On a core reset the fabric marks each miss that it has read from the
FIFO as dropped in step 2, so the fills of those misses write nothing and
are not counted. On a fabric reset the core restarts its miss FIFO from
the oldest pending line in step 2 and sends every pending line again, in
miss order, with the line address of its first request. A domain's
acknowledge of the other domain's reset is kept through its own reset.

2.3 Sizes
---------

The model runs at the sizes below.

====================== ======= ================================================
Parameter              Value   Meaning
====================== ======= ================================================
Slots                  2       Direct-mapped slots of one plane
Tiles                  3       Tiles 0 and 2 share slot 0
Wait queue             2       Sample tokens past the tag lookup
Miss FIFO              2       Entries, pointers counted modulo 4
Invalidations          1       Configuration tokens that invalidate the context
Core resets            1
Fabric resets          1       Either reset may overlap the other
====================== ======= ================================================

Each token samples one line. An invalidation or a core reset starts a
new image generation, and a line is known by its tile and the generation
in which its address was computed.

2.4 Checks
----------

The model checks the properties below in each reachable state.

========================== =======================================================================
Property                   Check
========================== =======================================================================
Data                       A token reads both beats of its own tile in the generation it was accepted in
Fills match misses         A counted fill finds the line of the oldest pending miss in its slot
Ownership                  No fill writes a line that a waiting token still reads, or a slot that its miss did not allocate
Counts                     A slot's count equals the number of waiting tokens on it, and a stale slot is busy
Reset pointers             No side uses a pointer or count of the other side while a reset change of it is in flight
Deadlock                   Each state has a transition that changes it
Progress                   From any state the line store can drain with both sides running
========================== =======================================================================

2.5 Assumptions and omissions
-----------------------------

The model assumes that a reset lasts longer than the synchronizer latency.
A side clears its frozen pointers only after their last value has crossed,
and a side resumes only after the other side's cleared pointers have
crossed. The L2 slice returns beats in miss order and loses every miss
accepted before a fabric reset. The model leaves out the second plane,
multi-line tokens, bank conflicts, result credits and the pipeline timing,
which the pipeline model covers where it matters.

3. Pipeline model
=================

3.1 Stages
----------

The file ``model/line_store_pipeline.m`` fires one rule per core clock
edge. Each edge takes one input choice (no token, a sample or an
invalidation) and one fill choice. The stages are listed below.

=================== ==================================================================
Stage               Function
=================== ==================================================================
Input FIFO          Two tokens, kept until the tag lookup commits them
Address stage       Fixes a token's image generation when it first leaves the FIFO, and applies a configuration write
Tag lookup          Hits, allocates, waits, or marks the context's slots stale
Wait queue          Two passes, released in order once their lines are filled
Read stage          Reads the banks, checks the data, drops the counts and returns the result
=================== ==================================================================

3.2 Stalls and bypass
---------------------

The model has only the stalls and the bypass that are listed below.

======================= ======================================================================
Case                    Behaviour
======================= ======================================================================
Bank conflict           The read stage holds the whole core side for one cycle, fills go on
Busy miss               The stall reaches the FIFO one edge late, the token launched in that edge is discarded and the waiting token is replayed
Two lines in one slot   The first pass takes pixel 0's line, the second pass takes pixel 1's line and waits as a busy miss until the first pass has read
Wait queue bypass       A pass whose lines all hit filled slots goes straight to the read stage when the wait queue is empty
Wait queue full         The tag lookup holds its token
======================= ======================================================================

A pass takes all of its counts in one edge or none. Two pixels on one slot
take one count. A stale slot is freed at the end of the edge in which its
count is zero.

3.3 Sizes
---------

The model runs at the sizes below.

====================== ======= ================================================
Parameter              Value   Meaning
====================== ======= ================================================
Slots                  2       Slot 0 holds three lines, slot 1 one line
Contexts               2       Context 0 has two lines in slot 0
Tiles                  2       Per context
Input FIFO             2       Tokens
Wait queue             2       Passes
Invalidations          2       In either context
====================== ======= ================================================

To finish in under a minute, pixel 0 never lies on a higher tile than
pixel 1, and only tokens that read two slots have bank conflicts.

3.4 Checks
----------

The model checks data, fills, ownership and counts as the message model
does, and adds the checks below.

========================== =======================================================================
Property                   Check
========================== =======================================================================
Order                      Results leave in tag lookup order, and the tag lookup commits only the oldest token
Allocation                 No slot is replaced while its count is not zero or its fill is outstanding
Progress                   With no fill outstanding, no more than six edges pass without a commit or a read
========================== =======================================================================

3.5 Omissions
-------------

The model has no reset, one plane and one line per pixel. A fill completes
in one edge, so the beats and the fill count crossing are the message
model's. The progress watchdog replaces a liveness property, which did
not finish in time at these sizes.

4. Running
==========

The command ``make -C model model`` generates each checker, compiles it
with ``cc -O2 -mcx16`` and runs it with four threads. The file
``model/Makefile`` can also be included from a top-level makefile. The
generated C, the checkers and their logs are written to ``build/model``.
The target fails when a checker exits with an error or its summary does
not report that no error was found.

5. Results
==========

The runs below used four threads on a shared 15-core machine.

====================== ============ ============== ========== ========== ===========
Model                  States       Rules fired    Time       Memory     Result
====================== ============ ============== ========== ========== ===========
Message model          7,520,893    24,031,156     101 s      446 MB     No error
Pipeline model         3,342,633    10,583,952     48 s       192 MB     No error
====================== ============ ============== ========== ========== ===========

Each model was also run with one rule broken at a time. The checker
reported each change as an error, except the one listed as equivalent.
The changes are listed below.

=========== ====================================================== =======================================
Model       Change                                                 Reported as
=========== ====================================================== =======================================
Message     Fabric keeps writing fills after a core reset          Deadlock, fill counted after the clear
Message     Fill counted after beat 0                              Fill count before both beats
Message     Pending lines not sent again after a fabric reset      Fill count before both beats
Message     Write pointer cleared at reset, before the acknowledge Fabric acts on a changing pointer
Message     Fabric ends its acknowledge without the zero check     Fabric acts on a changing pointer
Message     Core ends its acknowledge without the zero check       Core acts on a changing fill count
Message     Core resumes before the acknowledge falls              Deadlock
Message     Lines sent again with the current generation           Fill overwrites a waiting token's line
Message     Stale slot hits                                        Fill overwrites a waiting token's line
Pipeline    Replayed token recomputes its generation               Token reads another generation
Pipeline    Token launched in the late stall edge is looked up     Tag lookup out of order
Pipeline    Bypass while the wait queue holds passes               Result out of token order
Pipeline    Stale slot hits                                        Fill overwrites a waiting token's line
Pipeline    Busy slot with a count of one replaced                 Slot replaced while busy
Pipeline    First pass keeps its count                             Count mismatch
Pipeline    Only empty slots replaced                              No progress
Pipeline    Bypass without the filled check                        Equivalent, no error
=========== ====================================================== =======================================

The bypass needs no filled check of its own. A pending line always has
a count from the pass that allocated it, and that pass waits in the wait
queue until the fill, so a pass that hits with the wait queue empty hits
filled lines only.

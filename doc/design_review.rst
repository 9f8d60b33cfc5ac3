.. ===========================================================================
.. design_review.rst : review findings, fixes and their coverage
.. ===========================================================================

==========================
Kickapoo-TEX design review
==========================

1. Scope
========

This table records the findings raised against the plan, with the case
that fails, its severity, the fix and the test or run that covers it. Bench
runs are named by their ``+test`` plusarg. The Murphi models run with
``make model``. Findings DR-16 to DR-19 are cases that held against the
plan and are now rules of the Kickapoo-TEX interface specification.

2. Severity
===========

The severities are defined below. Every high or medium finding is covered by
a test or a run.

======== =====================================================================
Severity Meaning
======== =====================================================================
High     Wrong results or a hang in normal operation, a broken interface
         contract, or a target or rule that cannot be met
Medium   Wrong behaviour in a narrow case, a target missed in some
         configurations or workloads, or a physical error that a later step
         would find
Low      A sizing choice or a rule conflict with a direct fix and no effect
         on a target
Note     No failure, recorded for the analysis it affects
======== =====================================================================

3. Findings
===========

The findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - High
     - Request R1 misses line A in slot s and waits for it. R2 then needs
       line B in the same slot, and allocating at once lets B's fill
       overwrite A before R1 reads it. A request whose two pixels lie 64
       texels apart needs two lines in one slot, pins it and hangs the
       block.
     - A miss takes only a slot whose count is zero. A miss on a busy slot
       stalls and is replayed at the tag lookup. A token needing two lines
       in one slot goes through in two passes.
     - Murphi pipeline model at P = 2, ``+test=misses``,
       ``+test=conflicts``
   * - DR-2
     - High
     - R1 waits about 100 cycles for a fill in pipe 3 while the next packet
       rewrites the matrix of context 0 over a separate port. One result
       word then mixes the old and the new matrix.
     - Configuration travels as tokens on the request path, in order with
       the samples.
     - ``+test=config``, which rewrites a view and a matrix during a long
       miss
   * - DR-3
     - High
     - Two pixels one texel apart need two words of one bank when x0 mod 8
       is 6 or 7. At 1:1 sampling a quarter of the cycles hold, and the
       block gives about 9.6 pixels per clock.
     - The bank mapping is kept and conflicts are defined precisely. The 12
       pixels per clock are measured on a conflict-free workload, and the
       1:1 rate is reported beside them.
     - ``+test=workload``, ``+test=conflicts``
   * - DR-4
     - High
     - Nothing invalidated the line store. With three frame buffers in
       turn, lines of an old frame keep hitting after the image base moves.
     - A view-entry or image-base write invalidates the lines of its
       context, in order with the samples.
     - ``+test=invalidate``, Murphi models
   * - DR-5
     - High
     - A core reset alone returns the block's credit count to 18 while the
       shader core still owes 18 credits and 8 requests sit in the pipes.
       The credits that the shader core then returns push the count past
       its FIFO depth.
     - The shader core resets its request issue, return FIFO and credit
       return with ``rst_core_n``. ``res_credit`` is ignored in reset.
     - ``+test=reset_core``, with the credit count at zero when the reset
       comes
   * - DR-6
     - High
     - The 24 um spine between the pipe rows is a channel and breaks the
       12 um limit.
     - The spine is at most 12 um wide, and the top-level buses run on M6
       and M7 over the partitions.
     - Floorplan check in CI
   * - DR-7
     - High
     - The B0 south row ends near y = 103 um, over the request pins that A0
       places at y = 96 to 103 um on the west edge.
     - The spine and the north row keep their places and the south row
       absorbs the strip. The B0 shape is derived before the A0 pins, and
       pins go only where the top level owns the edge in both.
     - Pin comparison of B0 against A0
   * - DR-8
     - Medium
     - The area estimate took 0.1 um2 per cell, below the kit, whose
       smallest scan flop is 0.36 um2.
     - Sizes come from the first synthesis, with at least 0.13 um2 per
       cell.
     - First synthesis run record
   * - DR-9
     - Medium
     - The latency budget had no margin, and at P = 1 it missed the limit
       of 18 cycles.
     - The input FIFO and wait queue are bypassed when empty and the gather
       loads from the queue heads, giving 17 cycles at P = 2. The
       throughput limit follows P.
     - Hit-latency figure of ``+test=workload``
   * - DR-10
     - Medium
     - Frame-packed views collide in direct-mapped slots. The same spot in
       the two halves of a 3840-wide frame is 240 tiles apart, which is 0
       mod 8. The two eyes then evict each other.
     - The upper slot bits are hashed with the view and the context.
     - ``+test=stereo``
   * - DR-11
     - Medium
     - Partition origins lie off the routing grid. An origin at x = 130 um
       is 16 nm off the M5 tracks.
     - Origins and sizes lie on the common track and site grid.
     - Floorplan check in CI
   * - DR-12
     - Medium
     - The first request after a core reset can reach a pipe that is still
       in reset, because the reset reaches the pipes later than the top
       level.
     - ``req_ready`` waits until all six pipes raise ``preq_running``.
     - ``+test=reset_core``, which sends in the first cycle after reset
   * - DR-13
     - Low
     - Reserving a result entry for each accepted request makes the queue
       depth set the throughput. Eight entries give about 5 pixels per
       clock.
     - The queues have 20 entries: the hit latency plus one, and two that
       let one pipe run two cycles behind the others.
     - Throughput figure of ``+test=workload``
   * - DR-14
     - Low
     - An asynchronous reset assertion does not fit full scan, since the
       kit's scan flops have no asynchronous reset, and the clears on the
       two sides of a crossing could race.
     - All registers have a synchronous reset from a two-flop synchronizer
       with a ``scan_mode`` bypass. The status bit is raised before any
       pointer is cleared.
     - ``+test=reset_crossing``, with a reset in each cycle of a crossing
   * - DR-15
     - Note
     - Clocking a texel SRAM costs 2.7 pJ a cycle on each port, about 6.6
       mW at full rate, which the IR analysis counts on top of the 3 mW of
       the interface specification.
     - SRAM clocks are gated by access, and the IR analysis is kept as a
       conservative figure.
     - IR run
   * - DR-16
     - High
     - Invalidation cleared a slot only once its count reached zero. Under a
       steady stream of hits the count never falls to zero, and requests
       accepted after an image-base write keep reading the old line.
     - Invalidation marks all slots of the context stale at the tag
       lookup. A stale slot never hits and is free at once when its count
       is zero. A token on a stale busy slot waits as on a busy slot.
     - ``+test=invalidate``, Murphi models
   * - DR-17
     - High
     - A result credit taken at acceptance stays busy for at least 20
       cycles. With the shader core's 18-entry return FIFO the block gives
       about 10.8 pixels per clock.
     - The credit is taken when the gather sends the result, and results
       wait in entries reserved at acceptance. Throughput is measured with
       a return FIFO of 18 and the real credit return delay.
     - ``+test=credits``, ``+test=workload``
   * - DR-18
     - High
     - With separate synchronizers for the count bits and the status, the
       core could see a fabric count cleared one cycle before the status.
       A count going from 5 to 0 reads as 11 false fill completions, and a
       cleared miss pointer reads as a false miss.
     - A resetting domain raises its status first and freezes its
       outgoing pointers and counts. They are cleared only after the other
       domain acknowledges through a synchronizer that it ignores them. The
       handshake is part of the minimum reset length.
     - ``+test=reset_core``, ``+test=reset_fabric``, ``+test=reset_both``,
       ``+test=reset_crossing``, Murphi models, and the line store's
       assertions that every crossing Gray value moves one step a cycle
       and stays frozen until the other domain acknowledges, which fail on
       a copy that clears the count at a fabric reset
   * - DR-19
     - High
     - Deriving the B0 pipe shape after the A0 outline leaves a shorter
       south row that needs about 36 um more width across four pipes. The
       three 12 um channels between those pipes cannot give it.
     - The B0 pipe shape, at about 65% utilization with usable channels,
       is derived before the A0 outline is fixed. A0 reserves the extra
       width at the outer ends of both rows, outside the channels.
     - Floorplan check in CI, pin comparison of B0 against A0

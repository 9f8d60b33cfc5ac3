.. ===========================================================================
.. integration.rst : chip integration notes for the sampler
.. ===========================================================================

===============================
Kickapoo-TEX integration notes
===============================

1. Scope
========

These notes give the chip team what it needs to place and connect
Kickapoo-TEX next to a shader core and an L2 slice. Port definitions,
formats and ordering rules are in the Kickapoo-TEX interface specification.
The floorplan, pin coordinates and power grid are in the Kickapoo-TEX plan,
section 5.

2. Clocks
=========

The block has two clocks with no phase or frequency relation between them.
The two clocks may run in any ratio, each at or below its rated frequency.
Their sources are listed below.

============== =========== ===================== ===============================
Clock          Frequency   Source                Timed against
============== =========== ===================== ===============================
``clk_core``   1.45 GHz    Shader core clock     Request and result registers
                                                 of the shader core
``clk_fabric`` 1.0 GHz     Fabric clock of the   Fill and miss registers of
                           L2 slice              the L2 slice
============== =========== ===================== ===============================

Port budgets are measured from the mean clock arrival. Each clock has to
reach the block with about the latency of the registers on the other side
of its ports. Both clocks run during reset. In scan shift both clocks run
at 10 ns.

3. Resets
=========

Each reset pin is active low and may be asserted and released at any time,
asynchronously to both clocks. The block synchronizes each one in its
domain. Either reset may be asserted alone, and both may be asserted
together or overlapping in any order. The logic that has to be reset with
each pin is listed below.

================== ========== ===============================================
Reset              Domain     Partner logic reset with the same signal
================== ========== ===============================================
``rst_core_n``     Core       Shader core request issue, return FIFO and
                              credit return
``rst_fabric_n``   Fabric     L2 slice fill and miss interface
================== ========== ===============================================

Each reset has to stay low for at least 32 cycles of ``clk_core`` and 32
cycles of ``clk_fabric``. At the nominal clocks this is 32 ns, about 47
core cycles. The Kickapoo-TEX plan, section 2.5, derives this length from
the synchronizers, the reset distribution and the handshake between the
domains.

While the core domain is in reset, ``req_ready`` and ``res_valid`` are low
and ``res_credit`` is ignored. After ``rst_core_n`` rises, ``req_ready``
rises once all six pipes are out of reset. The shader core waits for
``req_ready`` and assumes no fixed delay.

While the fabric domain is in reset, ``fill_ready`` and ``miss_valid`` are
low. After the reset the block sends again the misses whose lines were
not filled. The L2 slice drops the misses that it holds from the block when
``rst_fabric_n`` falls, and returns no fill for them. After a core reset
alone the L2 slice keeps serving the misses it has taken. Their fills are
accepted and dropped.

4. Requests, results and credits
================================

``req_ready`` does not depend on ``req_valid``, and a request may change or
be withdrawn while ``req_ready`` is low. A colour-matrix or image-base
packet holds ``req_ready`` low for the cycles in which its further tokens
are sent.

The parameter ``RESULT_CREDITS`` equals the depth of the return FIFO in
the shader core, which is 18. The credit rules are listed below.

* The block sends a result only while it holds a credit, and sending the
  result takes the credit.
* The shader core raises ``res_credit`` for one cycle for each FIFO entry
  that it frees, and returns no more credits than it received results.
* For the full rate of 12 pixels per core cycle, each credit comes back
  within three cycles of its result.
* A result without a credit waits inside the block. A slow shader core
  slows the acceptance of requests and loses nothing.

5. L2 slice
===========

The L2 slice serves one miss stream from the block. Miss requests and fill
beats follow the rules below.

* Fills come back in the order of the miss requests, across the whole
  block. A miss request carries no identifier. The order alone tells the
  block which line a fill belongs to.
* Each line comes as two beats of 256 bits, beat 0 first. Idle cycles
  between beats and between lines are allowed.
* ``miss_valid`` stays high with ``miss_data`` unchanged until
  ``miss_ready`` takes it, unless the fabric domain is reset.
* A beat that arrives with no miss outstanding is accepted and dropped.

Each pipe has at most 16 lines requested and not yet filled, so at most 96
misses are outstanding.

6. Scan
=======

The block is full scan with eight chains. No chain mixes the two clock
domains. The scan ports are listed below.

=============== ====== ======= ==============================================
Port            Dir    Width   Function
=============== ====== ======= ==============================================
``scan_en``     in     1       Shift enable, also the test enable of the
                               clock gates
``scan_mode``   in     1       Holds both reset synchronizer outputs inactive
``scan_in``     in     8       Chain inputs
``scan_out``    out    8       Chain outputs
=============== ====== ======= ==============================================

The chains are assigned to the clock domains as below. Each top-level chain
links whole pipe chains of one domain with top-level registers of the same
domain.

============ ========== ===================================================
Chains       Clock      Contents
============ ========== ===================================================
0 to 5       Core       Chain k holds the three core chains of pipe k and
                        a share of the top-level core registers
6            Fabric     Fabric chains of pipes 0 to 2 and a share of the
                        top-level fabric registers
7            Fabric     Fabric chains of pipes 3 to 5 and the rest of the
                        top-level fabric registers
============ ========== ===================================================

In A0 the core chains hold 13,421 or 13,422 flip-flops and the fabric
chains 800 and 799, each pipe first and the top's registers last, 82,128 in
all (run checks-a0-6). SDFH flip-flops have only an inverted output, so a bit leaves
a chain inverted when the chain holds an odd number of links that invert.
The shift check, ``make scan-shift-top``, traces each chain in the
netlist and accounts for this.

The modes are listed below. Chains shift on the rising edge of their clock.

========= =========== ============= ============== ==============
Mode      ``scan_en`` ``scan_mode`` ``clk_core``   ``clk_fabric``
========= =========== ============= ============== ==============
func      0           0             0.6896 ns      1.0 ns
shift     Timed       1             10 ns          10 ns
========= =========== ============= ============== ==============

In shift mode ``scan_en`` is a timed input of both clocks, for setup and
hold, with an external delay of 0 to 30% of the 10 ns period from the mean
clock arrival, as the scan chain ports have. It reaches every flip-flop's
scan enable and every clock gate's test enable, through the top level into
each pipe. ``scan_mode`` is held at 1 by case analysis in shift mode,
because it changes only between test sessions. The tester must switch
``scan_en`` between shift cycles within that budget, and set ``scan_mode``
before a test session starts.

7. Pins
=======

Each interface has its pins on one edge of the block. The edges are listed
below. The outline of the block has a notch, and two interfaces sit on its
edges.

=============== ================================== =====================================
Interface       Ports                              Edge
=============== ================================== =====================================
Request         ``req_valid``, ``req_ready``,      West
                ``req_data``
Result          ``res_valid``, ``res_data``,       South, on M7
                ``res_credit``
Fill            ``fill_valid``, ``fill_ready``,    South-facing edge of the notch
                ``fill_data``
Miss            ``miss_valid``, ``miss_ready``,    West-facing edge of the notch, next
                ``miss_data``                      to the inside corner
=============== ================================== =====================================

The Kickapoo-TEX plan, section 5, gives the layer and coordinates of each
pin, and the places of the clock, reset and scan pins.

8. Power
========

The top-level supply grid runs on M8 and M9 over the whole block, and the
chip grid connects to it on M9. Each pipe carries a grid up to M5 with
supply pins on M5, and the top level straps them.

Static IR drop inside the block is at most 3% of the supply on each rail.
It is shared as 1.5% in the top level, measured from the M9 pins of the
block, and 1.5% in each pipe, measured from its M5 pins. The analysis takes
3 mW for each of the 48 fakeregfile_128x64 and 1 mW for each of the 12
fakeram_32x46, 156 mW in all. The drop of the chip grid up to the M9 pins
is outside this budget.

9. B0 re-closure
================

B0 closes both levels again with the B0 pipe shape. A0 already reserves
the extra width at the outer ends of both pipe rows. The pins move as
below.

=================== ============================================================
Edge                Rule in B0
=================== ============================================================
West                Pins keep their exact coordinates
Notch edges         Pins keep their exact coordinates
South               Pins keep their order and follow the B0 outline
=================== ============================================================

The request, fill and miss connections of the chip stay as they are in A0.
The result bus may need rerouting along the south edge, without any change
in the order of its wires.

10. Hand-off views
==================

``make handoff VARIANT=a0`` (or ``b0``) builds the views of both levels of
one revision into ``build/handoff/VARIANT``, one folder for each level. The
files are listed below.

========================================= ==============================================
File                                      Content
========================================= ==============================================
``6_final.gds``                           Layout, the pipes' GDS merged into the top's
``LEVEL.lef``                             Abstract with pins and obstructions
``LEVEL_slow.lib``, ``_typ``, ``_fast``   Timing view of each corner, written from the
                                          extracted layout with a 40 ps clock edge
``LEVEL_CORNER_clock.txt``                Mean clock latency from each clock pin to the
                                          level's registers, and their count
``6_final.v``                             Netlist of the routed layout
``6_final.spef``                          Extracted parasitics; ASAP7 has one set of
                                          extraction rules, so one file serves every
                                          corner
``sdc/``                                  Constraints of each mode with the files they
                                          read
``reports/``                              The sign-off command's report, worst timing
                                          paths of each mode and corner and IR logs,
                                          where a run of that level has left them
========================================= ==============================================

The constraints read the sign-off command's helper for the mean clock
arrival (``/opt/signoff/sdc.tcl``), which an integration flow must replace
with its own reference pins. The clock latencies of the routed A0 levels at
each corner are those of the Kickapoo-TEX plan, section 2.7. The block's
supply pins are the top's M9 straps, VDD and VSS alternating every 2.7 um.

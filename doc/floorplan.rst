.. ===========================================================================
.. floorplan.rst : outline, partitions, pins and grid of the block
.. ===========================================================================

5.1 Arrangement
---------------

The block is an L. The GPU's L2 slice sits in a notch at the northeast
corner. Six pipe partitions stand in two rows. Pipes 0 to 3 form the south
row, west to east, and pipes 4 and 5 the north row under the west leg. The
spine runs the full width of the block between the rows, and every
partition turns its port edge to it. Top-level cells sit only in the spine
and in the channels between partitions, and the top's long buses run on M6
and M7 over the partitions with their repeaters and pipeline registers in
the spine.

All numbers of this section come from one sizing script,
``flow/ktex_top/floorplan_sizes.tcl``, which both levels' flows read. It
prints any revision's numbers, for example the pipe's width in B0.

.. code-block:: none

   tclsh flow/ktex_top/floorplan_sizes.tcl B0 pipe_width

5.2 Pipe area and shape
-----------------------

Utilization counts the cells, taps and macros of the placed pipe over its
core, which is the pipe's outline less a margin of 1.08 um on each side.
The pipe's synthesis at P = 2, with clock gates on sets of 16 bits or more,
gave 43,511 standard cells in 7,071.7 um2, or 0.163 um2 a cell, above the
floor of 0.13 um2. Placement adds to that area in three ways, each measured
on a placed A0 pipe. Every one of the 11,328 flip-flops takes its scan
twin, which is 0.0729 um2 larger. The repair after placement adds buffers
and larger cells worth 4.2% of the synthesized cell area. The taps cover
0.29% of the core. The content of one placed pipe is listed below.

=============================== ======= ================= ===========
Content                         Count   Size              Area (um2)
=============================== ======= ================= ===========
Synthesized standard cells      43,511  0.163 um2 each    7,071.7
Growth of the scan flip-flops   11,328  0.0729 um2 each   825.8
Repair's buffers and sizing             4.2% of cells     297.0
fakeregfile_128x64 texel banks  8       8.36 x 33.6 um    2,247.2
fakeram_32x46 view table        2       6.08 x 11.2 um    136.2
Total, taps aside                                         10,577.9
=============================== ======= ================= ===========

The width is set by the texel SRAMs, which stand in one row along the
pipe's edge away from the spine, each with a 6 um pin channel on its west
side. The row of eight is 114.88 um long. With 1.5 um spare at each end and
the core margins it needs 120.04 um, which the placement grid rounds to
120.096 um. The height is then the lowest height on the grid that brings
utilization, taps included, to 61% or below. The shapes of both revisions
are listed below.

========================= ================ =================
Figure                    A0               B0
========================= ================ =================
Pipe outline (um)         120.096 x 151.2  128.304 x 131.76
Pipe core (um)            117.936 x 149.04 126.144 x 129.6
Core area                 17,577 um2       16,348 um2
Planned utilization       60.5%            65.0%
========================= ================ =================

A placed A0 pipe of the same netlist came to 60.45%, against the 60.47%
that these figures give. The growth figures belong to this netlist and
flow, so a later synthesis that changes the count of cells or flip-flops
needs them measured again.

The top's flow places against the pipe's own abstract and slow timing
view, which the pipe's flow writes from its placed database. The clocks
of that view are ideal, so paths into and out of the pipe leave out its
clock tree until the views of the routed pipe replace them. Without them
the top's flow falls back on a stand-in drawn from these sizes by
``flow/ktex_top/pipe_standin.tcl``. It has the pipe's outline, every port
on M5 along the port edge, supply straps on M5, and a budget timing view of
60 ps setup on inputs and 110 ps from clock to output at the slow corner.

5.3 A0 outline
--------------

The die is the L-shaped polygon below, with its origin at the southwest
corner. Its area is 134,562 um2 within a box of 552.528 x 318.6 um.

.. code-block:: none

   (0, 0) (552.528, 0) (552.528, 165.24) (282.096, 165.24) (282.096, 318.6) (0, 318.6)

The notch is 270.432 um wide and 153.36 um tall. Its south-facing edge is
the north side of the spine east of the north row, and its west-facing edge
stands one channel east of pipe 5. The core is the die less 1.08 um along
the outer edges. Rows run up to the notch's west-facing edge and stop one
row under its south-facing edge, whose rail would otherwise lie on the die's
edge. The spine thus keeps 11.61 um of its height under the notch.

The partitions are placed as listed below. Coordinates are the lower left
corner of each placed outline, in um.

=========== ========= ========= ============ =============
Instance    x         y         Orientation  Row
=========== ========= ========= ============ =============
u_pipe0     18.576    2.160     R0           South
u_pipe1     150.336   2.160     R0           South
u_pipe2     282.096   2.160     R0           South
u_pipe3     413.856   2.160     R0           South
u_pipe4     18.576    165.240   MX           North
u_pipe5     150.336   165.240   MX           North
=========== ========= ========= ============ =============

The gaps between and around the partitions are listed below.

=============================== ========== ==============================
Gap                             Width (um) Use
=============================== ========== ==============================
Spine, y 153.36 to 165.24       11.88      Top cells
Channels between partitions     11.664     Top cells, four in all
Notch channel, east of pipe 5   11.664     Top cells next to the misses
Reserve at each end of the      16.416     Empty in A0, taken by the
south row and at the west end              wider pipes of B0
of the north row
Partition to die edge           2.16       Empty
=============================== ========== ==============================

The spine and the five channels offer 15,382 um2 to the top's cells, as
the floorplan check measures them.

5.4 B0 outline
--------------

After A0 the load-store unit south of the block takes 6% of the block's
height along the south edge. That is 19.12 um of 318.6 um, which the grid
rounds up to 19.44 um. The die's south edge moves to y = 19.44 and
everything north of the south row's top edge stays where it is. B0 keeps
the A0 coordinate system, so its die is the polygon below, 123,821 um2 in
area.

.. code-block:: none

   (0, 19.44) (552.528, 19.44) (552.528, 165.24) (282.096, 165.24) (282.096, 318.6) (0, 318.6)

The south row absorbs the whole strip, so all six pipes shrink from 151.2
to 131.76 um, 13% less. At the A0 width their core would then be 117.936 x
129.6 um and 69.5% full. Reaching 65%, taps included, needs a core of
16,347 um2, which at 129.6 um of core height is 126.13 um wide. The grid
rounds the pipe to 128.304 um, 8.208 um wider than in A0, and utilization
is then 65.0%.

The south row grows by four times 8.208 um, 32.832 um in all. The three
channels cannot give that and must keep their top cells, so A0 reserves
half of it, 16.416 um, at each end of the south row. The north row has the
same reserve at its west end and grows only westward, so that the notch
channel and the edge beside the inside corner stay the top's in both
revisions. The B0 partitions are listed below.

=========== ========= ========= ============
Instance    x         y         Orientation
=========== ========= ========= ============
u_pipe0     2.160     21.600    R0
u_pipe1     142.128   21.600    R0
u_pipe2     282.096   21.600    R0
u_pipe3     422.064   21.600    R0
u_pipe4     2.160     165.240   MX
u_pipe5     142.128   165.240   MX
=========== ========= ========= ============

The spine, the channels and the notch keep their A0 places and widths. The
north pipes now end 21.6 um below the north edge, 19.44 um more than in
A0. That band stays closed to cells, like the reserves in A0. The spine and
channels offer 14,248 um2 to the top's cells in B0.

5.5 Placement grid
------------------

Partition origins and sizes lie on a grid that puts every pin of every copy
on the top's tracks and sites. In x the grid is 0.432 um, the least common
multiple of the site width (0.054 um) and the M3 and M5 pitches (0.036 and
0.048 um). In y it is 2.16 um, the least common multiple of the row height
(0.27 um) and the M4 and M5 pitch (0.048 um). Pipe outlines are whole
multiples of both, and R0 copies stand on grid points.

A mirrored copy maps a pipe's y to its origin plus its height less y. Its
tracks and rails meet the top's only if origin plus height is 1.08 um past
a grid line, so MX copies stand at y = 1.08 um modulo 2.16 um. The north
row's origin, 165.24 um, is such a point. An origin 16 nm off the M5 grid
would put every port pin between the top's tracks.

Tracks count from the die's corner. B0's corner sits 19.44 um up, a whole
number of every pitch but the 0.064 um of M6 and M7. The top's flow shifts
those two layers' tracks back onto the grid that starts at y = 0, so that
the west-edge pins on M6 keep their exact coordinates.

5.6 Pins
--------

Pins are placed by interface and edge, each on its own track, and written
to a table with their layer and coordinates, one for each revision. The
west and notch pins of A0 lie only where the top owns the edge in both
revisions. On M4 and M5 that is beside the spine or the notch channel. On
M6 and M7 it is anywhere, since the partitions route only up to M5. The
pins are listed below.

=================================== ====== =============== ===== ===========================
Ports                               Pins   Edge            Layer Place (um)
=================================== ====== =============== ===== ===========================
``req_valid``, ``req_ready`` and    191    West            M4,   Spine's west end, y 153.9
the header bits of ``req_data``,                           M6    to 164.7 on M4 and on M6
then ``req_data`` from bit 0
Rest of ``req_data``                255    West            M6    Over pipe 4, y 165.8
                                                                 to 198.3
``clk_core``, ``clk_fabric``,       4      West            M4    Mid-spine, y 159.1 to
``rst_core_n``, ``rst_fabric_n``                                 159.5
``scan_en``, ``scan_mode``,         18     West            M6    Over the south row, y 150.6
``scan_in``, ``scan_out``                                        to 152.8
``res_valid``, ``res_data``,        602    South           M7    Grouped by pipe, x 41.2
``res_credit``                                                   to 448.7 in A0
``fill_valid``, ``fill_ready``,     258    Notch, facing   M5    x 283.1 to 320.1
``fill_data``                              south
``miss_valid``, ``miss_ready``,     50     Notch, facing   M4    y 165.8 to 172.8
``miss_data``                              west
=================================== ====== =============== ===== ===========================

Every pin takes every second track of its layer, and the two clocks have a
free track between them. The notch pins take every third track, since the
blockage that closes the notch must stand a line-end keep-out clear of each
pin and still close the tracks between pins. The request's handshake and header bits, which
decide ``req_ready``, come first on M4 at the spine's end. Each pipe's 96
result bits sit together under the middle of that pipe's result pins, the
north pipes' next to those of the south pipe below them, and the tags with
``res_valid`` and ``res_credit`` between pipes 1 and 2. The result wires
cross the south row on M7.

The groups' places follow the result pins of the pipe's abstract, so the
south coordinates above hold for the abstract of the placed pipe and move
with its result pins. In B0 the west and notch pins keep
their exact A0 coordinates. The south pins move up with the edge and keep
their order, and each group follows its pipe's new place.

5.7 Orientation of macros
-------------------------

South pipes are R0 and north pipes MX, copies of the one partition layout
whose ports all lie on its north edge. Within a pipe the eight texel SRAMs
stand upright in R0 along the edge away from the spine, which the mirror
keeps away from it in the north row. Their pins are on their west edges on
M4, each facing its own 6 um pin channel. The two view SRAMs stand near the
port edge.

5.8 Keep-outs
-------------

Hard placement blockages close every part of the core that is neither
spine nor channel. These are the reserves, the slivers between the rows and
the die's edges, and in B0 the band north of the north row. Well taps under
them are removed. Rows stop one row, 0.27 um, short of a partition's north
and south edges and four sites, 0.216 um, short of its east and west edges,
so that no rail meets its obstructions. The notch carries routing
obstructions on every layer, so that neither signals nor supply straps
enter it.

Under the notch the core's top edge is the VDD rail of the spine's top
row. The grid ends each M5 strap at the last rail that it can join, 0.52
um lower, since the fill pins stand on M5 down to 0.384 um inside the die,
so that rail is fed only along M1 and M2 from its ends. In the B0 top of
run top-b0-so4 the fill pins' buffers in that row dropped 12.4 mV (1.765%
of the supply). B0 therefore keeps cells out of that row east of the
notch's west-facing edge, with blockages between the row's taps and end
caps, made after the clock tree so that the placement and the tree stay
as they were (made at the floorplan, the blockage changed the placement
and the repair after the tree left 50 ends short, run top-b0-r11). Run
top-b0-so6 reads 0.939% on VDD. A0 keeps its signed-off layout, whose
drop stays inside the limit (1.24%, run top-a0-so6).

5.9 Power grid
--------------

Each level has its own grid. The pipe's ends in M5 straps, which are its
supply pins, and the top drops onto them from its M8 straps through stacked
vias. M8 and M9 carry only supplies. M6 and M7 over the partitions hold no
top strap and stay for the buses, so only the stacks cross them there. The
straps of both levels are listed below.

===== ======= =========== ========== =========== ==================================
Level Layer   Direction   Width (um) Pitch (um)  Role
===== ======= =========== ========== =========== ==================================
Pipe  M1, M2  Horizontal  0.018      0.54        Rails of the pipe's rows
Pipe  M5      Vertical    0.408      2.976       Straps over the whole core, and
                                                 the pipe's supply pins
Top   M1, M2  Horizontal  0.018      0.54        Rails of the top's rows
Top   M5      Vertical    0.12       5.4         Straps in the spine and channels
Top   M8      Horizontal  1.6        10.8        Straps beside the partitions
Top   M8      Horizontal  1.6        8.1         Straps over each partition
Top   M9      Vertical    1.6        5.4         Straps and the block's supply pins
===== ======= =========== ========== =========== ==================================

Each pitch holds one strap of each net. Beside the partitions the M8 straps
start 1.5 um above the spine's south edge, so that both nets cross the
spine and meet its M5 straps. Over each partition the M8 straps belong to a
grid of the partition itself. One pair of them stands astride the pipe's
centre with 1.0 um between the two straps, which is the least spacing of
long M8 edges, and the pairs repeat from there. The pattern is thus
symmetric about the centre and serves the mirrored north row unchanged.
Vias join M1 to M2, M2 to M5, M5 to M8 and M8 to M9. The cuts from M8 to M9
stand 0.114 um apart.

A stack from M5 to M8 built as one array leaves an M6 landing as tall as
the M8 strap, over the M6 maximum of 0.64 um. The stacks are therefore
split. V5 and V6 cuts stand in single rows on every second M6 track, 0.128
um apart, each on a small M6 landing, and the V7 cuts sit 0.096 um apart on
one M7 landing 32 nm wide over an M7 track. The technology's rule for
generated M7 to M8 vias gives that landing no enclosure, so it would end
flush with its end cuts, where the deck asks 11 nm on two opposite sides.
The grid script lengthens each landing to the height of its M8, 16 to 20
nm past the end cuts, inside the strap. The stacks on one crossing of a
pipe pin and an M8 strap are listed below.

=============== ======= ================ ================
Cut layer       Cuts    Ohm per cut      Ohm per stack
=============== ======= ================ ================
V5              12      11.8             0.98
V6              12      8.2              0.68
V7              17      8.2              0.48
Whole stack                              2.15
=============== ======= ================ ================

Within an M8 strap the landings close every M6 track, so over a partition
42% of the M6 tracks are taken (two bands of 1.7 um in 8.1 um) and 58% stay
free. On M7 each pipe pin takes one track, 80 of the 1,876 over a
partition. The top's own stacks in the spine and channels are split in the
same way.

The platform gives M8 and M9 no resistance, so a drop analysis in the flow
needs their layer resistance set first. The extraction rules give 8.4e-3
and 8.9e-3 in the units of the platform's RC settings. Sign-off takes about
0.4 ohm per square for M9, so the width of a feed point counts.

5.9.1 Budget and currents
~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop may reach 3% of the supply on each rail for both levels
together, 1.5% for the top and 1.5% for the pipe. The sign-off analysis
works at the typical corner and 0.70 V. The project's stack analysis
(``make ir``) works at the slow corner and 0.63 V, with each SRAM's own
power plus the specification's 3 mW for a texel SRAM and 1 mW for a view
SRAM. The budgets and currents of both are listed below.

=============================== ============= =============
Figure                          Sign-off      Stack check
=============================== ============= =============
Supply                          0.70 V        0.63 V
Share of one level, 1.5%        10.5 mV       9.45 mV
Both levels, 3%                 21.0 mV       18.9 mV
Pipe power                      82.1 mW       138 mW
Pipe current on each rail       117 mA        219 mA
Current of one pipe M5 pin      2.93 mA       5.5 mA
Top's own cells                 28.3 mW       23.5 mW
=============================== ============= =============

The sheet and cut resistances that the derivation uses are those of the
sign-off analysis. They are 0.463 ohm per square on M5 and 0.401 on M8 and
M9, and 11.8, 8.2, 8.2 and 6.3 ohm per cut of V5, V6, V7 and V8.

5.9.2 Where the first grid lost its drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first grid had 0.12 um pipe pins and 1.6 um M8 straps at a pitch of
10.8 um over the whole block, placed for the spine alone. Its drops are
listed below.

=================================== ======== ======== ======================
Analysis                            VDD      VSS      Worst place
=================================== ======== ======== ======================
Sign-off, top                       4.51%    2.22%    Centre of u_pipe4
Sign-off, pipe fed over all pins    0.39%    0.37%    View SRAMs
Stack check, pipe                   2.75%    6.30%    View SRAMs
Stack check, both levels            3.25%    7.21%    u_pipe0 to u_pipe3
=================================== ======== ======== ======================

The sign-off analysis draws each pipe's current at the middle of each of
its M5 pins, so every pin carries 2.93 mA from the nearest stack to the
pipe's centre. In the north row the nearest VDD strap ended 4.2 um short of
it, and that length of 0.12 um M5 alone took 26.6 mV of the 31.6 mV. In the
south row the nearest VSS strap ended 0.7 um short, and the pin and the
single column of 17 cuts still took 14.7 mV of 15.5 mV. The M8 and M9 mesh
took about 1 mV in both.

Within the pipe the drop came from the M5 straps between stacks. A strap
carries a mean of 37 uA for each um of its length, three times that over
the texel SRAMs and ten times that, 0.36 mA per um, over the view SRAMs,
whose 8 mA reach only two straps of each net. The last VSS strap of the
south row ended 8.2 um short of the port edge, which left the view SRAMs'
upper half fed from one end only and gave 40 mV there.

5.9.3 Derivation
~~~~~~~~~~~~~~~~

Between two stacks a strap of resistance r per um that carries j per um
drops j r L^2 / 8 over a span L, and j r L^2 / 2 over an end that runs L past
its last stack. A pipe strap 0.408 um wide has 1.13 ohm per um. At a pitch
of 8.1 um the span between the edges of two straps of one net is 6.5 um,
and 6.9 um between their nearest cut rows. The drops of the pipe's regions
in the stack check come to those listed below.

=============================== =========== ========= ==========
Region                          j (mA/um)   L (um)    Drop (mV)
=============================== =========== ========= ==========
Mean of the pipe                0.037       6.9       0.25
Over the texel SRAMs            0.11        6.9       0.74
Over the view SRAMs, span       0.36        6.9       2.4
Over the view SRAMs, end        0.36        2.2       1.0
=============================== =========== ========= ==========

The pitch of 8.1 um puts two pairs of straps over the view SRAMs in both
rows, so that their band has its own feed and no end longer than 2.2 um.
The logic has hot spots a few um across that draw more than the texel
SRAMs' density, and there the rails and the vias from M2 to M5 add their
share. The check reads 2.7 mV at the view SRAMs and 6.5 mV at worst, among
the bilinear filter's cells, against the 9.45 mV of the pipe's share.

For the sign-off analysis the pair astride the centre matters most. Its
nearest cut rows stand 0.57 to 0.62 um from the centre, one strap on each
side. A model of one pin, with its cut rows and the straps of its net 8.1
um above and below, gives 6.8 mV from the pin's middle to M8 at 2.93 mA.
The M8 strap carries the pipe's 117 mA along its length and is fed by M9
straps 5.4 um apart, which adds 0.9 mV, and the M8 to M9 vias add 0.2 mV.
That is 7.9 mV, 1.13% of 0.70 V. The same model gives 30.5 mV for the
first grid, against the 31.6 mV that sign-off read.

The pin width follows from that model, since the gap of 1.0 um is fixed by
the M8 rules. With 0.12 um pins the pin alone would take 14 mV, over the
whole share. With 0.312 um it takes 7.8 mV, 8.9 mV in all, which leaves
0.23% of margin. With 0.408 um it takes 6.7 mV, and the margin is 0.38%.
The straps then fill 32% of the pipe's M5, against 12% before, and the
pipe still routes without a fault.

5.9.4 Results
~~~~~~~~~~~~~

The stack check ran on the routed pipe and the placed top of the A0
layout. Its results are listed below.

=============================== ======== ======== ======== ========
Analysis                        VDD (mV) VDD      VSS (mV) VSS
=============================== ======== ======== ======== ========
Pipe, worst copy                6.25     0.99%    6.50     1.03%
Top's own cells                 5.42     0.86%    5.52     0.88%
Top at the pipes' pins          1.06     0.17%    1.04     0.16%
Both levels, worst copy         7.31     1.16%    7.53     1.20%
=============================== ======== ======== ======== ========

The pipe's worst drop now lies among the bilinear filter's cells, no
longer at the view SRAMs. On the routed layouts of run top-a0-r7 the stack
check reads at most 1.41% for both levels (run checks-a0-2), but the top
alone reaches 1.685% on VDD against its 1.5%, in the band of rows between
the die's south edge and the south row, which the pipes' M8 pairs do not
cover. The sign-off command reads 1.20% for the top and 0.25% for the pipe
(runs top-a0-so2, pipe-a0-so5). Its rule deck finds no M6 width fault on
the split stacks any more, but 563 faults of V7 enclosure by M7 on their
one-column M7 landings. With the landings lengthened, the whole run
top-a0-so3 finds none (layout of run top-a0-r11). There the stack check
reads 1.17% and the top alone 1.717% on VDD, at the west end of the
channel between the south pipes at x = 402 um (run checks-a0-3), whose
rows lie 5.6 um from the nearest M5 strap of each net: a strap that would
stand closer meets the pipe's halo and is dropped. M5 straps 5.004 um into
their pitch bring every channel's rows within 3.8 um of a strap, but the
layouts built on them (runs top-a0-r8 to r10) missed setup by 65 to 139
ps, and the straps went back to 1.5 um. The top's share in the channels
stays open.

The deck also read M4 faults inside the pipes (88 of M4.W.3 and 16 of
M4.S.2 in run top-a0-so3) where a pipe's M5 supply strap crosses the end
of a texel SRAM's M4 supply bar. There the strap covers only part of the
bar, and the grid puts a narrower via array whose M4 landing is 96 nm tall
and stands partly outside the macro. The pipe's grid script removes every
such via after the grid is built (88 in the A0 pipe, 116 in the B0 pipe).
Each texel SRAM's bar keeps at least two full vias of its net, since a
net's straps repeat every 2.976 um along a bar of 8.264 um, and each view
SRAM's bar of 5.984 um keeps at least one. The top's run top-a0-so4 finds
no M4 fault. In B0 the drop of the pipe fed by the top rose from 2.381% to
4.269% at the view SRAMs, which lost 28 of the vias (run checks-b0-2).
Placing the view pair 0.200 um east, where every bar lies under two whole
straps of its net, brought the stack to 2.893% (run ir-b0-x2), and the
moved pipe passed its whole sign-off (run pipe-b0-so8), but the B0 top
built on it overflowed its global routes 54,572 times, against 14,662,
and missed setup at 17 ends (run top-b0-x11), so it was withdrawn; why
that pipe crowds the top was not traced.

5.10 Floorplan check
--------------------

``scripts/check_floorplan.py`` reads a placed DEF of the top, the pipe's
abstract, the flow's settings and the sizing script. It stops with a
non-zero exit and one line for each miss. Its checks are listed below.

==================== =========================================================
Check                Holds when
==================== =========================================================
Outline              The die is the planned polygon
Partitions           Six pipes, fixed, at their planned corners, of the
                     planned size, on the placement grid
Orientation          R0 in the south row and MX in the north row
Port edge            Every pipe pin lies on the edge that borders the spine
Spine and channels   The spine and every channel are at most 12 um wide
Keep-outs            No cell in the notch or on a partition, top cells only
                     in the spine and channels, no supply wire of the top
                     below M6 over a partition, nothing in the notch
Utilization          The pipe is at its target, and the top's share of the
                     spine and channels is reported
Pins                 Each port on its edge and layer, low-layer pins beside
                     top-owned ground in both revisions, and, given the other
                     revision's table, west and notch pins unchanged and south
                     pins in order
Routing layers       The flow routes M2 to M7, and only supplies use M8 and M9
Scan                 Once stitched, each chain runs from its input to its output
==================== =========================================================

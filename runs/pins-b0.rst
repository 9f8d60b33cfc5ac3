.. ===========================================================================
.. pins-b0.rst : B0's top-level pins held to A0's
.. ===========================================================================

=============================================
Run pins-b0: B0's top-level pins held to A0's
=============================================

1. Setup
========

The SoC requires that B0 keeps every west-edge and notch-edge pin of A0 at
its exact coordinates, layer and shape, and every south-edge pin in the same
order. ``scripts/compare_pins.py`` reads the PINS section and the die of
both tops' DEF files and sorts each pin onto the die edge it lies on. A pin
on no edge, other than a supply pin, counts as a fault.

The offset from B0's coordinates to the SoC's is derived from the two dies.
The strip comes off the south edge, so the west and north edges and the
notch are held, and the script lines up the two northwest corners and then
checks that the notch corners and east edges meet. B0 keeps the A0
coordinate system (Floorplan, section 5.4), so the offset came to zero,
while B0's southwest corner stands 19.44 um up. Aligning the two dies at
their southwest corners would have moved every west pin by 19.44 um.

The routed A0 and B0 tops of the finish stage were compared, from copies
of their ``6_final.def`` files in a folder of their own. A routed B0 existed
by the time of this run, so its floorplan DEF was not needed as a stand-in.
The B0 floorplan DEF of the clean-clone CI trial was compared as well.

.. code-block:: none

   python3 scripts/compare_pins.py build/h_pins/a0_6_final.def \
       build/h_pins/b0_6_final.def --report build/h_pins/pins_b0_a0.txt

2. Results
==========

The routed pair passed. The report reads as follows.

.. code-block:: none

   Outline
     A0 die south edge y   0.000 um
     B0 die south edge y   19.440 um
     notch corner          (282.096, 165.240) um in A0
     B0 to SoC (A0 frame)  (+0.000, +0.000) um, west and north edges held
     strip taken by B0     19.440 um, 6.1% of 318.600 um

   Pins per edge
     Edge            A0    B0  Faults  Check
     west           468   468       0  same place, layer and shape
     notch_south    258   258       0  same place, layer and shape
     notch_west      50    50       0  same place, layer and shape
     south          602   602       0  same order, 602 compared
     north            0     0       0  same names
     east             0     0       0  same names
     supply           2     2       0  same names, not on an edge
     total         1380  1380       0

   South pins moved in x from 11.776 to 36.416 um and in y from 19.440 to 19.440 um

   Mismatches
     none

   PASS

The edge of each of the 1,378 signal pins agreed with the edge in the pin
table of the floorplan stage, in both revisions. The south pins rose by the
strip's 19.44 um, and each pipe's result group moved east as a block, by
11.776 um for pipe 0 up to 36.416 um for pipe 3.

3. Failing copy
===============

The check was run on a copy of the routed B0 DEF with ``clk_core`` moved up
by one M4 track and the south pins ``res_data[100]`` and ``res_data[101]``
swapped. The same script writes the copy.

.. code-block:: none

   python3 scripts/compare_pins.py --make-bad-copy build/h_pins/b0_6_final.def \
       build/h_pins/b0_6_final_bad.def
   python3 scripts/compare_pins.py build/h_pins/a0_6_final.def \
       build/h_pins/b0_6_final_bad.def

The comparison failed with exit status 1 and named both faults.

.. code-block:: none

   Mismatches
     west         clk_core moved (+0.000, +0.048) um on M4, A0 (0.192, 159.180), B0 (0.192, 159.228)
     south        res_data[100] and res_data[101] swapped, places 197 and 198 from the west

   FAIL

Garbled PINS lines, an unknown pin keyword, a pin pushed off the west edge,
a rectangular die and a missing file each ended in FAIL as well. A copy of
B0 shifted 19.44 um down, with its southwest corner at the origin, passed
with the offset found as (+0.000, +19.440) um.

4. CI trial floorplan
=====================

The B0 floorplan DEF of the CI trial failed against the routed A0 with 306
faults, named one by one in its report. Its notch pins stand on every second track, where the present flow
puts them on every third. Only ``fill_valid`` and ``miss_valid`` keep their
place, and ``fill_data[255]`` lies 12.336 um west of its A0 place. The
floorplan DEFs of the present flow passed. The counts of faults are listed
below.

============ ====== ====== ============ ============ ================
Edge         A0     B0     Routed pair  Failing copy CI trial B0
============ ====== ====== ============ ============ ================
West         468    468    0            1            0
Notch, south 258    258    0            0            257
Notch, west  50     50     0            0            49
South        602    602    0            1            0
Supply       2      2      0            0            0
Result                     PASS         FAIL         FAIL
============ ====== ====== ============ ============ ================

5. The final layouts
====================

The comparison ran again on the routed tops of runs top-a0-r7 and
top-b0-r2, after the notch pin windows changed, and passed with the same
counts: 468 west, 258 and 50 notch pins at the same place, layer and shape,
and 602 south pins in the same order. Each pipe's result group lies
between 13.376 um west and 11.264 um east of its A0 place in B0.

.. code-block:: none

   python3 scripts/compare_pins.py build/ktex_top/a0/6_final.def build/ktex_top/b0/6_final.def \
       --report build/ktex_top/pins_b0_a0.txt
   ...
   total         1380  1380       0
   PASS

6. Not checked
==============

The supply pins are counted but not compared, since B0's M9 straps are
shorter. South pins are held to their order alone, not to their layer or
pitch. Pin shapes given as vias are taken as points, since the script reads
no LEF. The place ranges of the notch pins in the pin table of Floorplan,
section 5.6, have been corrected to the present pins since.

Repeated on the layouts of runs top-a0-r11 and b0-r2
====================================================

``make compare-pins`` and ``make compare-pins-bad`` ran again on the routed
A0 top of run top-a0-r11 and the routed B0 top of run b0-r2. The pair
passed with the same counts (1,380 pins per revision, no mismatch), and the
failing copy failed on both planted faults.

Repeated on the layouts of runs top-a0-r15 and top-b0-so2
==========================================================

``make compare-pins`` and ``make compare-pins-bad`` ran again on the routed
A0 top of run top-a0-r15 and the routed B0 top of run top-b0-so2. The pair
passed with the same counts (1,380 pins per revision, no mismatch), and the
failing copy failed on both planted faults.

Repeated on the layouts of runs top-a0-so6 and top-b0-so4
=========================================================

``make compare-pins`` and ``make compare-pins-bad`` ran again on the routed
A0 top, built anew at commit ec23101 and byte for byte the layout of run
top-a0-so6, and the routed B0 top of run top-b0-so4. The pair passed with
the same counts (1,380 pins per revision, no mismatch), and the failing
copy failed on both planted faults (clk_core one M4 track up,
res_data[100] and res_data[101] swapped).

Repeated on the layouts of runs top-a0-so7 and top-b0-so6 (run pins-b0-5)
=========================================================================

``make compare-pins`` and ``make compare-pins-bad`` ran again at commit
b074b9b on the routed A0 top, which that commit builds byte for byte as
run top-a0-so7 judged it, and the routed B0 top of run top-b0-so6. The pair
passed with the same counts (1,380 pins per revision, no mismatch), and the
failing copy failed on both planted faults (clk_core one M4 track up,
res_data[100] and res_data[101] swapped).

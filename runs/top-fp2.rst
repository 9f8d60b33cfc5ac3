.. ===========================================================================
.. top-fp2.rst : pipe shape from the placed utilization
.. ===========================================================================

=====================================================
Run top-fp2: pipe shape from the placed utilization
=====================================================

1. Purpose
==========

Clock gating cut the pipe from 55,337 to about 43,500 standard cells, so
its outline was derived again. The specification's 61% counts cells, taps
and macros over the core of the placed pipe, so the sizing now adds what
placement adds to the synthesized netlist, where run pipe-s1 had sized the
synthesized cells alone.

2. What was run
===============

The pipe of run pipe-s3's first netlist, 44,920 cells, was placed with
``make place-pipe`` on the A0 outline of run top-fp1, 120.096 x 146.88 um.
The placed DEF was then summed by cell kind against the cells' LEF sizes.
The sizing script printed both revisions from the new figures.

.. code-block:: none

   tclsh flow/ktex_top/floorplan_sizes.tcl A0
   tclsh flow/ktex_top/floorplan_sizes.tcl B0

3. Results
==========

The growth from synthesis to placement is listed below.

=============================== ============ ============ ==============
Cell kind                       Synthesized  Placed       Growth
=============================== ============ ============ ==============
Flip-flops, then scan twins     3,190.1 um2  3,987.3 um2  0.0729 um2 each
Buffers                         20.7 um2     189.7 um2    169.0 um2
Other cells                     3,791.8 um2  3,924.5 um2  132.7 um2
Clock gates                     138.0 um2    138.0 um2    none
Taps                            none         48.7 um2     0.29% of core
=============================== ============ ============ ==============

Buffers and resized cells together came to 4.2% of the synthesized area,
and the taps to 0.29% of the core. On that old outline the placed pipe
filled 62.5% of its core. The figures of the later netlist of 43,511
standard cells, 11,328 flip-flops and 7,071.7 um2 then gave the outlines
below.

=========================== ================== ==================
Figure                      A0                 B0
=========================== ================== ==================
Pipe outline, um            120.096 x 151.2    128.304 x 131.76
Planned utilization         60.47%             64.99%
Die area, um2               134,562            123,821
Die width, um               552.528            552.528
Reserve at row ends, um     16.416             none
North row origin, um        165.24             165.24
=========================== ================== ==================

The pipe placed on the new A0 outline from that netlist filled 60.45% of
its core. The placements of run ci-1, on a later netlist, filled 60.3% in
A0 and 64.8% in B0.

4. Decisions
============

* The sizing script holds the synthesis figures and the three growth
  figures, and the pipe's floorplan takes its outline from the script
  alone.
* The floorplan check's utilization is the planned placed utilization,
  taps included.
* A synthesis whose cell or flip-flop count moves by more than a few
  percent needs the growth measured again, since the taller pipe moves the
  whole die.

.. ===========================================================================
.. top-fp1.rst : pipe shapes, outlines and pins of A0 and B0
.. ===========================================================================

==========================================
Runs top-a0-fp1 and top-b0-fp1: floorplans
==========================================

1. Purpose
==========

This run fixed the pipe's A0 and B0 shapes from the pipe's first synthesis,
before any A0 pin was placed, and showed that the floorplan stage builds
both outlines with the same west and notch pins.

2. What was run
===============

The sizing script printed both revisions' numbers from the standard cells
of the pipe's first synthesis at P = 2, run pipe-s1, 55,337 cells in
8,016.2 um2.

.. code-block:: none

   tclsh flow/ktex_top/floorplan_sizes.tcl A0
   tclsh flow/ktex_top/floorplan_sizes.tcl B0

The floorplan stage then ran for each revision as the orfs macro of the
flow's make include runs it, with the router and the cell bans that the
macro passes, the top's synthesized netlist and the stand-in pipe views.

.. code-block:: none

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/ktex_top/config.mk \
     WORK_HOME=build/ktex_top/a0/orfs FLOW_VARIANT=base KTEX_REVISION=A0 \
     NUM_CORES=8 do-1_synth do-floorplan

The same ran with ``b0`` and ``B0``.

3. Results
==========

The derived numbers are listed below.

========================= ================== ==================
Figure                    A0                 B0
========================= ================== ==================
Pipe outline, um          120.096 x 146.88   130.032 x 127.44
Pipe utilization          60.93%             64.92%
Die area, um2             132,584            121,708
Die south edge, um        0                  19.44
Spine, um                 11.88              11.88
Channels, um              11.664             11.664
Reserve at row ends, um   19.872             none
Spine and channels, um2   15,212             14,078
========================= ================== ==================

The pin tables of the two runs agree on all 776 west and notch pins to the
nanometre, and the 602 south pins keep their order. Before the M6 and M7
tracks were shifted back onto the A0 grid, the 358 west pins on M6 stood
16 nm off their A0 places in B0, which is why the flow now shifts them.

A square pipe was also tried, on an earlier sizing that counted the SRAMs
twice. Its spine was 673 um long, and the placed top reached -123 ps on the
core clock in A0 and -147 ps in B0, against -54 and -89 ps with the narrow
pipe of that sizing, both in the flow's mode. The narrow pipe stays.

4. Decisions
============

* The pipe is as wide as its row of texel SRAMs with their pin channels
  needs, 120.096 um in A0 and 130.032 um in B0.
* A0 reserves 19.872 um at both ends of the south row and at the west end
  of the north row, and the north row grows only westward in B0.
* The strip of 18.60 um is rounded up to 19.44 um, a whole number of the
  2.16 um grid.
* The first sizing, from 45,000 cells at 0.13 um2, gave a pipe of 120.096 x
  116.64 um. The first synthesis raised the cell area by 37%, and the pipe
  grew to 146.88 um.

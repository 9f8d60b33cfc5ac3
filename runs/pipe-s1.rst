.. ===========================================================================
.. pipe-s1.rst : first synthesis of the pipe
.. ===========================================================================

=========================================
Run pipe-s1: first synthesis of the pipe
=========================================

1. Setup
========

The pipe was synthesized at P = 2 from the first RTL that elaborated, with
``make synth-pipe``. The constraints were those of the flow, with the real
clocks, 3% setup uncertainty, 5% derates and an extra 5% late derate that
synthesis adds for layout. The libraries were the SS views of LVT, RVT and
SLVT, with DFFHQx4 and the scan and clock-gate cells barred.

2. Result
=========

The totals are listed below. Slack is the synthesis tool's own timing, with
ideal clocks and wires by fan-out.

=============================== =============
Figure                          Value
=============================== =============
Cells, SRAMs included           55,347
Standard cells                  55,337
Registers                       10,378
Standard-cell area              8,016.2 um2
Area per standard cell          0.145 um2
SRAM area, Liberty              2,325.1 um2
Worst slack                     -237 ps
Total negative slack            -229.5 ns
SLVT share of cells             33.5%
=============================== =============

The cells of each unit are listed below.

=============================== ========= =========
Unit                            Cells     Registers
=============================== ========= =========
Line store                      31,453    7,338
  Tag stage                     17,346    3,512
  Miss queue                    4,553     1,338
  Wait queue                    3,527     1,380
  Texel read                    2,914     727
  Fill writer                   713       99
  Reset handshake               50        22
  Banks and own logic           2,350     260
Colour conversion               10,749    1,157
Bilinear filter                 6,720     328
Address map                     3,459     546
Clamp and siting                1,149     337
Input FIFO                      650       597
View table port                 445       73
Pipe level and clock gate       712       2
=============================== ========= =========

The worst path ran from ``u_bilinear.channel_out`` to the accumulators of
``u_colour_convert``. The RTL changed several times after this run. Run
pipe-a0-pl17 records the placements that followed.

3. Decisions
============

The pipe's A0 outline follows from this count at 61% utilization and
0.145 um2 per cell. It is 120.096 um by 146.880 um, against the 120.096 um
by 116.640 um that the plan holds for 45,000 cells at 0.13 um2.

The same RTL at P = 1, built from a copy of the package under ``build/``,
gave 39,074 cells in run pipe-p1s. The choice of P is left to the plan.

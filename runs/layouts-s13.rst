.. ===========================================================================
.. layouts-s13.rst : flush V7 cuts under the tops' trimmed M8 straps
.. ===========================================================================

=====================================================
Layouts s13: V7 enclosure at the tops' stacked vias
=====================================================

Every level was built again from an empty build folder at commit
48a03f7. The pipes' whole runs on those builds repeat the figures of the
earlier ones, and the B0 top's slack run on its rebuilt layout read the
figures of top-b0-s12d (setup +0.48 ps, hold +3.0 ps, run
top-b0-s13a-slack), so the rebuild gives the same layouts. Every run below
has a line in runs/runs.csv.

1. Fault
========

The kit's rule V7.M7.EN.1 asks 11 nm of M7 past each V7 cut on at least
two opposite sides. The project's via enclosure deck, which measures that
rule cut by cut over the whole die, marked 188 cuts of the rebuilt A0 top
(run via-s13a) and 142 of the B0 top's floorplan, and none in either
pipe:

::

    V7.M7.EN.1   188  (18.752, 157.156); (18.752, 157.924); (24.192, 157.156);
                      (24.192, 157.924); (29.568, 157.156) ...

Each pair is the two end cuts of one stacked via from M5 to M8, 94 in A0
and 71 in B0, all of kind ``via7_8_120_800_9_1_96_96``: an M7 landing
32 nm wide and 800 nm tall with nine cuts at a 96 nm pitch, the first and
last flush with the landing's ends. The grid generator had trimmed the
top's M8 straps there to 0.8 um, as tall as the cut column, in the spine
(y 156.8 to 157.9 um) and at its north edge. The grid script lengthens a
landing only to its via's M8, which gave these none.

The sign-off command's deck marked none of them. On a planted layout
(``make via-enclosure-bad``) with a cut flush at both ends, one 10 nm
inside at both ends and one 5 nm inside at one end, the kit's deck as the
flow ships it gave no V7.M7.EN.1 marker either, and the project's deck
marked exactly those three. The sign-off command also reads a die of over
36 windows of 10 um on a fifth of them. The project's deck now runs in
every level's drc check over the whole die (``[decks] own``), and the
pending row ``via_enclosure`` keeps the command's gap listed.

2. Runs
=======

============= ============================================================
Run           Change and result
============= ============================================================
top-a0-s13b   the grid script's landing step lengthens every flush
top-b0-s13b   landing 16 nm past its end cuts, from the floorplan on
              (94 more pieces in A0, 71 in B0). No V7.M7.EN.1 marker in
              A0 (run via-s13b). top-a0-s13b-slack: setup +12.0 ps, hold
              +5.9 ps. The B0 top's placement and tree came out
              otherwise (mean clock arrival in the ECO session 728.5 ps
              against 651.4 ps), and top-b0-s13b-slack read setup
              -277.7 ps at ``req_ready``, 45 ends missing; withdrawn
top-a0-s13c   the grid script as before, the same pieces added on the
top-b0-s13c   routed database after the timing ECO. The router's rule
              check found them crowding the M7 line ends of three signal
              nets in A0 and two in B0, which were routed again; the
              router then moved 49 nets of A0, clock nets among them.
              top-b0-s13c-slack: setup +0.5 ps, hold +4.3 ps.
              top-a0-s13c-slack: hold -0.5 ps at the fast corner at
              ``u_request.word[147]``, from ``req_data[147]``; withdrawn
top-a0-s13d   after the timing ECO, each flush via gives way to a copy
top-b0-s13d   without the cut rows within 11 nm of its landing's ends:
              seven cuts, whose ends lie 96 nm inside the landing. No
              metal changes. The router's rule check over the changed
              vias' area reads 0 faults before and after. The netlists,
              components, pins and signal routes are those of
              top-a0-s11b and top-b0-s12d. top-a0-s13d-slack: setup
              +13.1 ps, hold +0.3 ps; top-b0-s13d-slack: setup +0.5 ps,
              hold +3.0 ps, as in top-a0-so10 and top-b0-so10
============= ============================================================

The grid script's comment on its landing step was brought up to date
afterwards. Both tops, built again from the floorplan with it in a copy
of the checkout, gave the DEF, netlist and databases of top-a0-s13d and
top-b0-s13d byte for byte, and GDS files equal but for their dates.

Not changed by this work: the netlists, placement, clock trees and signal
routes of both tops, and the pipes.

3. Sign-off runs
================

The pipes' whole runs pipe-a0-so13 and pipe-b0-so13 ran on the rebuilt
pipes with the via enclosure deck in their drc check, and ended with
SIGNOFF PASS, 28 and 29 checks, with the figures of pipe-a0-so12 and
pipe-b0-so11. The A0 pipe's run read the deck before two of its comments
took their committed form.

The B0 top's layout after the via change was judged by partial runs, since
its netlist and signal routes are those of top-b0-so10:

::

    top-b0-s13d-slack   setup +0.48 ps, hold +3.0 ps, every item passed
    top-b0-s13d-layout  placement, grid, routing, lvs pass; ir 1.42% on
                        VSS and 1.05% on VDD (1.41% and 1.05% in
                        top-b0-so10)

The partial run's DRC check was stopped with 52 of its 336 windows read,
so that the A0 top's whole run, which ran beside it, could finish; the
project's deck in it had marked nothing over the whole die, as in
via-s13d. The B0 top's whole run on this layout was not made.

top-a0-so11, on the A0 top of top-a0-s13d (commit 727c3f3) and the pipe
of pipe-a0-s10a, ended with SIGNOFF PASS, 29 checks, in 118 minutes beside
the B0 partial run:

::

    PASS  slack        setup +13.1 ps, hold +0.3 ps
    PASS  ir           drop/VSS 1.3441 % (at most 1.5), 9.41 mV at _4271_
    PASS  drc          4 of 4 items passed, 7037 s
            own/via_enclosure: 8 rules ran, no marker
    SIGNOFF PASS ktex_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against top-a0-so10 every figure is the same but the static drop on VSS,
1.34% against 1.32%, from the two cuts fewer in each of the 94 vias. The
kit's deck read 359 of the die's 1,792 windows, as the command draws them,
and no run with another draw was made.

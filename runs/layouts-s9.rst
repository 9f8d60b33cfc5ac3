.. ===========================================================================
.. layouts-s9.rst : new layouts of both revisions after the three repairs
.. ===========================================================================

=========================================================
Layouts s9: both revisions laid out again on the new RTL
=========================================================

The tag stage's second pass, the count copy assertion and the shift mode's
scan enable timing (runs/bench-4.rst) changed the RTL, the pipes' views and
the sign-off modes. Every level of A0 and B0 was laid out again from
synthesis, on an empty build. The runs below are in the order in which
they were made, and runs/runs.csv holds a line for each.

1. Pipe views and the period check
==================================

With the pipe flow as before (setup margin 10 ps), the A0 pipe's views gave
``clk_core`` a minimum period of 693.6 ps and the B0 pipe's 690.8 ps. The
A0 top's sign-off slack run then failed the period check at all six pipe
clock pins by 4.0 ps (run top-a0-s9a):

.. code-block:: none

   u_pipe0/clk_core    0.689600    0.693565   -0.003965 (VIOLATED)

The views' session read the worst register path of the pipe at -4.0 ps,
from ``u_clamp_siting.fp_luma[100]`` to ``u_tag_stage.s1_tag_same[8]``,
the tag compare that the upper pixel's new compare also loads. Sign-off's
own extraction reads that pipe at +5.6 ps. At a setup margin of 20 ps the
views give 689.1 ps (A0) and 689.3 ps (B0), and the period check passes.

2. B0 pipe: the view SRAMs' clock branch
========================================

At the new margin the B0 pipe's ECO chose a BUFx24 for a BUFx6f in the
high view SRAM's clock branch. Legalization moved it, and its new wires put
the SRAM's clock 16 ps later than the plan: sign-off read hold -7.2 ps at
the fast corner at seven of that SRAM's data inputs (run pipe-b0-s9b). The
ECO now takes only cells no wider than those they replace, whose routed
figures met the plan within 0.6 ps, and sign-off reads setup +1.2 ps and
hold +4.4 ps (run pipe-b0-s9c).

3. Tops
=======

============ ================================== ================================
Run          Change                             Sign-off slack
============ ================================== ================================
top-a0-s9a   A0 top on pipe-a0-s9a              setup -12.4 ps at word_ready
                                                (2 ends); period -4.0 ps at the
                                                six pipes
top-b0-s9a   B0 top on pipe-b0-s9a              not judged: global routes
                                                overflowed 16,141 times, ECO
                                                -8.0 ps, 47 router faults left
                                                after the ECO and 48 nets short
                                                at extraction
top-a0-s9b   A0 top on pipe-a0-s9b              setup -9.7 ps at 33 ends, hold
                                                +6.2 ps
top-b0-s9b   B0 top on pipe-b0-s9b              stopped in routing when the
                                                pipe's ECO changed
top-a0-s9c,  pipe clock pins more than 20 ps    A0: no pin moved (u_pipe3's
top-b0-s9c   before their aim take a later      outputs keep 3.4 ps of setup);
             tree net at the ECO                B0: u_pipe5 moved 17.6 ps,
                                                setup +8.1 ps, hold -12.7 ps
                                                at the slow corner and -6.1 ps
                                                at the fast one, at u_pipe5's
                                                request inputs
top-a0-s9d,  the same and a repair of every     B0: ECO setup -50.8 ps after
top-b0-s9d   routed end short of hold           1,340 changed cells; A0: the
                                                ECO's routing kept 536 faults;
                                                both withdrawn
top-a0-s9e,  the ECO of commit 6a9ff88 again    A0 as top-a0-s9b; B0 setup
top-b0-s9e                                      +12.1 ps, hold -8.1 ps at the
                                                slow corner at two ends
top-a0-s9f,  one buffer at each routed end      A0 setup -9.7 ps at 33 ends,
top-b0-s9f   that misses hold and keeps 40 ps  hold +9.4 ps (7 buffers); B0
             of setup, at most 20 (commit       setup +12.1 ps, hold +0.5 ps
             623c677)                           (2 buffers)
============ ================================== ================================

The A0 top's failing ends are the spine's request paths into u_pipe3 and
u_pipe2 (``u_request.preq_data[269]`` to ``u_pipe3/preq_data[53]``,
-9.7 ps) and request inputs into the word registers behind six hold
buffers (``req_data[160]``, -9.3 ps), which the ECO keeps because the
fast corner's hold needs them. The pipes' clock pins stand up to 60 ps
before the top's mean arrival less the pipe's latency: at the tree they
were aimed on estimated wires at a mean of 592 ps, and routed the mean
reads 636 ps. A move of the pipe clock pins to a later tree net could not
help u_pipe3, whose own outputs keep 3.4 ps of setup, and it cost u_pipe5's
request inputs their hold in B0, so it was withdrawn. The A0 top stays
open (``signoff/pending``).

In B0 the two ends short of hold were ``u_gather.return_data[468]`` and
``[384]``, straight from ``u_pipe4/pres_data[84]`` and its neighbour with
no cell between, where the gather's tree reaches the registers 34 ps after
the mean. Each took one BUFx2 at its pin.

4. Whole runs
=============

The whole sign-off runs of this layout set are pipe-a0-so11, pipe-b0-so10,
top-a0-so8 and top-b0-so7; their results stand in the README and in
runs/runs.csv.

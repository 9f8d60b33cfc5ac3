.. ===========================================================================
.. eco-a0-x1.rst : the flow's extraction against sign-off's on the A0 top
.. ===========================================================================

===================================================================
Probe eco-a0-x1: why the top's ECO could not see its last misses
===================================================================

1. Question
===========

Run top-a0-so5 left setup at -8.4 ps and hold at -2.5 ps on the request
ports' paths, where the top's ECO, timing the same layout, read them as met
(runs/top-a0-so5.rst). The probe asks whether the gap lies in the
parasitics or in the timer.

2. What was run
===============

All on the routed A0 top of commit ce8e9c5 (the layout of run top-a0-so5),
at the slow corner, in the layout session with the flow's constraints:

- the same session timed once with sign-off's own SPEF of run top-a0-so5,
  once with the layout session's extraction, and once with that
  extraction after setting each cut layer's resistance on the database;
- OpenROAD's extractor on the top's DEF and the platform's LEFs, without
  and with the cut layers' resistances (those of the platform's
  setRC.tcl, in ohms);
- a comparison of every net's total capacitance and resistance between
  each SPEF and sign-off's.

3. Results
==========

.. code-block:: text

   SPEF against sign-off's (46,895 nets in common)         capacitance   resistance
   layout session's extraction                             x1.148        x0.981      (medians)
   OpenROAD's extractor, no cut resistance                 x1.000        x0.446
   OpenROAD's extractor, cut resistances of setRC.tcl      x1.000        x1.000

=================================== ============== ============== ==============
Slack in the layout session, ps     sign-off SPEF  own extraction sign-off run
=================================== ============== ============== ==============
Setup into tokens_left[2]           -9.9           -3.0           -8.4
Setup into word_ready               -7.5           -14.5          not the worst
Setup into req_ready                -8.2           -15.1          not the worst
Hold into word_ready                -4.7           -16.1          -2.5
=================================== ============== ============== ==============

Setting the cut resistances in the layout session changed no figure: its
extraction does not take them from the database. OpenROAD's extractor with
them gives sign-off's SPEF net for net.

4. Conclusion
=============

The gap is in the parasitics. The layout session's extraction reads 15%
more wire capacitance than sign-off's, which moves the request ports'
paths by 5 to 11 ps in either direction: more than the misses left. With
sign-off's parasitics the layout session's timer reads the same paths
within 1.5 to 2.2 ps of sign-off.

Since the commit that adds this record, the steps that judge slack to a
few picoseconds take their parasitics from OpenROAD's extractor on the block's
DEF with the cut resistances (flow/common/open_extract.tcl): the top's ECO
and its per-corner tables, and the flat timing and clock tree checks
(scripts/level_parasitics.tcl). The timing views of the partition keep
the layout session's extraction; see section 5.

5. First layout on the matched parasitics (run top-a0-x2)
=========================================================

The top's ECO stage ran again on the same routed database with these
parasitics, and the finish wrote the layout that sign-off's slack,
electrical and clocks checks then read (signoff run --only, run
top-a0-x2):

.. code-block:: text

   eco_hold_trim: 166 hold buffers out, 2 clock buffers in, 0 drivers sized up, 8 cells moved,
                  2 partition outputs buffered, 314 scan inputs buffered
   PASS  electrical   13 of 13 items passed
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.006449 ns, u_request.credit_level[10]$_DFFE_PP_/QN to
              u_request.req_ready$_DFF_P_/D; 4 of 34892 endpoints miss, by 0.01892 ns in all

Hold now passes at every corner (it read -2.5 ps in run top-a0-so5), and
setup went from -8.4 ps at 5 ends to -6.4 ps at 4. The worst path runs
from the credit registers to the moved ready register, whose clocks part
at the tree's second level, so that the sign-off's 5% derates, early on
one branch and late on the other, cost it about 45 ps beyond the common
part. The other three ends are tokens_left[0] and [2] from req_data[440]
and word_ready.

6. Not changed
==============

The pipe's timing views are still written from the layout session's
extraction, so the top's sign-off sees the pipe's arcs with 15% more wire
capacitance than the pipe's own sign-off run does. Changing them reruns
every stage of both levels. Whether that moves the crossing paths by more
than a few picoseconds was not measured here.

.. ===========================================================================
.. r04.rst: every level laid out again on the repaired input stage
.. ===========================================================================

====================================================
Run r04: Every Level Laid Out on the Repaired RTL
====================================================

The input stage now times each line from its first pixel and ends a stripe
with too few lines at the next start (commit 963f187, specification,
section 7). The RTL of the input stage, raw window, status unit and top
changed, so every level was laid out again from its synthesis with the
scripts of commit 83e8977 and later, at 8 threads. The pass is unchanged,
and the four-pass derivative's hardened pass came out equal to release 1.5,
routed DEF ``252a29b8...6358``.

Base
====

The first layout stopped at the route stage on two M2 end-of-line markers
between an abutted OAI31xp67 and a scan flop in pass 0, which the router
could not open (``pins or wires hemmed in``). The route stage now gives
each cell named at a marker of the first routing pass one site of room on
both sides before the fillers, and the base then routed with none.

That layout met the route repair's margin of 45 ps at global routing and
stopped there, 40 ps below the released base, and the 1.1 GHz grade then
started at -77.6 ps (TNS -7,382 ps) and ended one round at -15.6 ps. The
released base had overshot the same margin. The margin is now 95 ps, which
the repair meets on global routes and the detailed routes keep.

=========================================  ==============  ==============
Figure (flow's final timing, SS and FF)    margin 45 ps    margin 95 ps
=========================================  ==============  ==============
setup at 960 MHz                           +55.1 ps        +95.7 ps
setup at 1.000 ns                          +13.4 ps        +54.0 ps
hold at FF                                 +8.5 ps         +10.1 ps
SLVT share                                 14.4%           19.4%
grade start at 909 ps, WNS / TNS           -77.6 / -7,382  -37.0 / -11,034
grade after round 1                        -15.6 ps        +0.4 ps
=========================================  ==============  ==============

ECO rounds and derivatives
==========================

The scripted rounds ran unchanged on the new base. The 1.0 GHz round added
609 hold cells on 114 crossing endpoints for the 40 ps window (151 on the
released base), with setup +54.0 ps at SS. The grade's round started with
729 endpoints failing at 909 ps and resized 1,827 cells and moved 8, to
+0.4 ps in the flow's timing. Counted from the base the two rounds touch
2,444 cells, 2.5%. The compact derivative ended at +96.3 ps at 1.0 GHz and
68.98% utilization in its 78,625 um2 die. The spare revision holds 972
spares in 54 clusters, 1.01% of 96,421 logic cells, the farthest logic cell
56.3 um from a spare of each kind.

The metal revision's patch was generated again on the new spare revision
(run m03).

Four-pass top
=============

The top failed its final timing by 119 ps on the one-period bound from
``rst_n`` to the core synchronizer's first flop. The shift mode times the
reset pins like any input, so the flow padded that flop's D for hold with
about 190 ps of delay cells, behind a leaf 68 ps later than the mean
arrival at FF.

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reset_core.sample[0]$_DFF_P_
      61.9 1014.2 v hold1462/Y (HB3xp67_ASAP7_75t_L)
      77.5 1091.7 v hold1463/Y (HB4xp67_ASAP7_75t_L)
      28.1 1119.8 v hold2541/Y (HB1xp67_ASAP7_75t_L)
                 -119.2   slack (VIOLATED)

The synchronizer takes any arrival time and is bypassed in test_mode, so
both shift SDCs now cut the hold check from each reset pin into its
synchronizer's first stage, as the functional SDC does. The top then ended
at +53.0 ps setup at SS and +14.6 ps hold at FF, with 10,616 cells.

Not checked here
================

Power, IR drop, DRC, LVS and gate-level simulation of these layouts are the
sign-off's (runs s22 to s29).

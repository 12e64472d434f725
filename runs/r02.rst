.. ===========================================================================
.. r02.rst: clock trees, routing and GDS at 960 MHz
.. ===========================================================================

==========================================
Run r02: Clock Trees, Routing and GDS
==========================================

The placement of commit b715ee3 was taken through clock-tree synthesis,
setup and hold repair, global and detailed routing, fill and the GDS merge
with the back-end scripts of commit 2dd23c3. Figures are at SS for setup
and FF for hold, with the functional constraints read again after
clock-tree synthesis, and from extracted parasitics after routing.

Before repair, the tree left setup 25.6 ps short (TNS -148 ps) and hold
46.5 ps short at SS and 35.2 ps at FF, mostly into the macros, whose clock
pins are hung on the register tree with their own buffers. Repair to a
setup margin of 50 ps and a hold margin of 10 ps at the fast corner took
about 2,400 hold buffers, and about 2,300 more after global and detailed
routing. The worst slacks (ps) and the routing overflow of each stage are
listed below.

=========================  ==========  ==========  ===========  ==========
Stage                      SS setup    SS hold     FF hold      Overflow
=========================  ==========  ==========  ===========  ==========
clock tree, before repair  -25.6       -46.5       -35.2
clock tree, repaired       +51.8       +20.8       +9.9
global route, repaired     +47.3                   +8.2         0
detailed route, extracted  +46.1       +29.6       +8.8         0
=========================  ==========  ==========  ===========  ==========

The clock trees measured after routing are listed below, in ps.

================================  ===========  ===========  ===========
Figure                            SS           TT           FF
================================  ===========  ===========  ===========
clk insertion, mean               264          204          170
clk spread (max - min)            36           30           27
axil_clk insertion, mean          239          176          139
crossing skew, clk - axil_clk     26           27           30
leaf slew at registers                         32
================================  ===========  ===========  ===========

Detailed routing ended with no marker, and no signal wire lies on or next
to a reserved M7 track. The routed database holds 96,889 cells at 51.5%
utilization with 11.0% of them in SLVT. At a 1.000 ns clock the routed base
has no failing endpoint (WNS +4.5 ps), which was the ECO's starting figure
(R11) until run r03 replaced this layout. The crossing skew grew from 8 to 26 ps at SS between the tree and
routing, and the trees are not balanced again after routing.

The sign-off's slack and clocks checks on this layout passed every item,
with setup slack +58.6 ps, hold slack +6.6 ps, clock skew 30.5 ps, port skew
17.4 ps and clock slew 34.9 ps. Power, IR drop, DRC, LVS and gate-level
simulation were not part of this run.

.. image:: r02_routed.png

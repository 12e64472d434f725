.. ===========================================================================
.. e01.rst: ECO round 1, hold window of the clock crossings
.. ===========================================================================

===================================================
Run e01: ECO Round 1, Hold Window of the Crossings
===================================================

ECO round 1 starts from a copy of the routed base of run r03 (RTL b715ee3,
flow 9ab5666). It was run by ``make eco`` with ``eco/round1.tcl`` on commit
d10a7cd, and it is the only round of the 1.0 GHz revision.

1. Cause
========

The sign-off's timing of the routed base at 1.0 GHz (run e00) failed no
endpoint in either mode or corner, so no setup or hold path called for a
change. Its worst hold path at FF, +5.2 ps, runs from the register file on
``axil_clk`` to the input stage on ``clk``. The block times the two clocks
as one synchronous system, so the hold slack of these crossings is all the
arrival difference that chip integration can leave between the two clock
pins with ``clk`` late. A window of 5 ps is narrow for a chip-level tree
that builds ``axil_clk`` through a divider, so the round pads the crossings
in both directions until they take a difference of 30 ps, the
specification's setup uncertainty, at sign-off.

2. Change
=========

The round adds the window to the hold uncertainty between the two clocks
alone, so that only the crossings fail, and repairs hold with delay cells.
Every cell of the base stays locked in place. Fillers and decaps make room
for the new cells and are placed again after them, and the nets at each new
cell lose their wires and are routed again. The flow's hold at FF on these
paths reads about 10 ps above the sign-off's (+14.8 against +5.2 ps on the
base), so the flow's window is 40 ps.

The flow's figures at 1.0 GHz before and after the round follow.

=====================================  ==============  ==============
Figure (flow's timing, extracted)      Base            Round 1
=====================================  ==============  ==============
setup WNS / TNS at SS (ps)             +43.9 / 0       +43.9 / 0
hold WNS at FF, all paths (ps)         +9.8            +9.1
hold at FF, ``axil_clk`` to ``clk``    +14.8           +50.4
hold at FF, ``clk`` to ``axil_clk``    +41.8           +59.6
setup at SS, ``axil_clk`` to ``clk``   +145.1          +137.0
endpoints failing, setup / hold        0 / 0           0 / 0
cells (LEF class CORE)                 96,923          97,074
SLVT share of those cells              17.69%          17.66%
router markers                         0               0
=====================================  ==============  ==============

111 crossing endpoints were under the window, and the repair added 151
delay cells (91 HB4xp67, 42 HB1xp67, 15 HB3xp67 and 3 HB2xp67, all LVT). No
cell was resized or moved, and 297 nets were routed again. The round took
124 s at 8 threads.

The round was judged by the sign-off's checks in run s05, with the figures
below.

=======================================  ==============================
Figure (sign-off, run s05)               Round 1
=======================================  ==============================
setup WNS / TNS at SS, func              +54.6 ps / 0
hold WNS at FF, func                     +7.5 ps
hold at FF, ``axil_clk`` to ``clk``      +40.5 ps (base +5.2 ps)
cells added / removed                    151 / 0
cells resized / moved                    0 / 0
touched share of the placed cells        0.16% (goal at most 4%)
SLVT share of logic cells (own check)    17.65% (17,144 of 97,119)
=======================================  ==============================

3. Equivalence
==============

The round's routed netlist was proved equal to the placed base netlist by
the equivalence checker in 14 s (EQUIVALENT, exit 0), and that netlist to
the frozen RTL in 90 s, which together prove the round against the RTL. A
copy of the round's netlist with one AND2 cell made an OR2 ended in
NOT-EQUIVALENT (exit 1).

4. Layout
=========

Of the 151 new cells, 126 lie in one square of 50 um, from x = 100 um to
150 um and y = 200 um to 250 um. The routed layout of the revision is
shown below.

.. image:: e01_routed.png

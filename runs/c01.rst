.. ===========================================================================
.. c01.rst: compact derivative, attempt 1
.. ===========================================================================

===========================================================
Run c01: Compact Derivative, Attempt 1, 78,625 um2 at 1 GHz
===========================================================

Attempt 1 lays out the frozen RTL in the derivative's outline at 1.0 GHz,
from the base's synthesized netlist, with the floorplan derived in section
14 of the specification. It was run by ``make compact-place``,
``make compact-congestion`` and ``make compact`` at 8 threads on commit
6920e04. It is the derivative's only attempt, because it met every target
at placement, at global route and after routing, and its whole sign-off
(run s10) passed.

1. Floorplan
============

The core of 326.592 x 233.280 um is the largest at 1.4:1 whose die stays
within 80,000 um2, and 67% of the synthesized cell and macro area lands
on it. The macro rows fill the core's width but for the channels, which
take the 8.65 um that the base's channel widths would have left at the
ends. The M9 strap pitch of the base was kept, because the base's IR map
puts its worst drop in the channels' short row pieces and not in the band
(specification, section 14.4). That reading of the base's map was made
while this attempt was being routed, from a sign-off IR run on the
rebuilt base, and confirmed the pitch that the floorplan had kept.

The floorplan figures of the placed and routed layouts, from
``scripts/floorplan_figures.py``, follow beside those of the routed base (release 1.1).

======================================  ==============  ==============  ==============
Figure                                  Base, routed    c01, placed     c01, routed
======================================  ==============  ==============  ==============
die (um2)                               104,878         78,625          78,625
core utilization, cells, taps, macros   51.68%          68.32%          68.90%
cells' share of the area left to them   23.48%          40.63%          42.04%
logic band height (um)                  102.00          65.28           65.28
band utilization                        30.98%          47.77%          49.26%
channel density, least to most          12.5 to 33.1%   15.0 to 36.2%   15.6 to 37.9%
======================================  ==============  ==============  ==============

The densest channels are those of pass 0 (north 37.2%, south 36.0%) and
the south channel of pass 2 (37.9%), which hold the read selection of
their pairs.

2. Placement and clock trees
============================

Placement legalized at 68.5% with setup met at SS under ideal clocks, scan
stitched into 16 chains and the clock gates in place. The worst placed
paths are the weighted-residual products of the passes.

====================================  ==============  ==============
Stage (flow's timing)                 Setup at SS     Hold at FF
====================================  ==============  ==============
placement, ideal clocks               +32.6           not repaired
clock trees, before repair            +0.1            -24.1
clock trees, after repair             +57.6           +10.0
global route                          +57.9           -0.7
global route, after repair            +54.2           +8.8
routed and extracted                  +49.7           +9.7
====================================  ==============  ==============

Right after it was built, the ``clk`` tree reached its 14,743 sinks at SS
with a spread of 34.7 ps (240.9 ps mean insertion), and the ``axil_clk``
tree its 202 sinks at a mean of 241.5 ps. On the routed and extracted
layout the ``clk`` spread at SS is 40.4 ps (247.9 ps mean, the 16 macro
clock pins included), and the ``axil_clk`` spread 1.9 ps.

3. Global route
===============

The router's global route ended with no overflow. Its first pattern routes
overflowed 35,585 tracks on 6,388 gcell edges, and three extra iterations
cleared them. The usage of each layer after global routing follows.

=======  ===========  =========  =========
Layer    Resources    Demand     Usage
=======  ===========  =========  =========
M2       932,952      104,176    11.2%
M3       1,515,455    365,610    24.1%
M4       1,142,708    259,037    22.7%
M5       2,318,976    297,471    12.8%
M6       1,617,391    174,400    10.8%
M7       1,174,600    61,400     5.2%
=======  ===========  =========  =========

The congestion maps come from the open tool's global route of the same
clocked database, read from its DEF, which derates M5 further (1,758,284
tracks). M5 runs near full along the four pass and raw channels, where
the write and read buses of each pair meet their macro pins, and is
light elsewhere. M6 carries little. The band is filled to 60 to 75% over
all layers.

.. image:: c01_congestion_m5.png
   :alt: M5 congestion of attempt 1: the pass channels near full, the band light

.. image:: c01_congestion_all.png
   :alt: Congestion over all layers of attempt 1

4. Routed layout
================

Detailed routing ended with 0 markers, and the final timing with
extracted parasitics follows.

====================================  ==============
Figure (flow's timing, extracted)     c01
====================================  ==============
setup WNS / TNS at SS (ps)            +49.7 / 0
hold WNS at FF (ps)                   +9.7
shift mode, setup / hold (ps)         +3,735.5 / +9.7
cells (LEF class CORE)                97,689
cell area (um2)                       13,153.8
SLVT share                            14.94%
====================================  ==============

.. image:: c01_routed.png
   :alt: Routed layout of attempt 1: two macro rows, the band between, the pixel pins in the band

5. Not checked here
===================

IR drop, power, DRC, LVS and the gate-level runs are judged by the whole
sign-off (run s10). The congestion maps are the open tool's and not the
router's, so their percentages differ from the table in section 3.

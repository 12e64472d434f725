.. ===========================================================================
.. integration.rst: notes for chip integration of rmsc
.. ===========================================================================

=======================================
RMSC Remosaic Engine: Integration Notes
=======================================

``rmsc`` is integrated as one flat hard block with 16 SRAM macros inside.
It is handed off in four revisions. The first three have the same outline,
pins, clock trees and function. The 1.0 GHz revision is the base layout
after one timing ECO round (run e01), which added delay cells on the
clock-domain crossings. The 1.1 GHz grade is the 1.0 GHz revision after
one more round (run g01), which resized cells on the paths that failed
setup at 909 ps. The compact derivative (``rmsc_compact``) is the same
frozen RTL at 1.0 GHz, floorplanned, placed, clocked and routed anew in a
smaller die (specification, section 14, and run c01). Its outline and pin
positions differ from those of the other three, while its pin order, pin
edges, clocks and function are the same. The spare revision
(``rmsc_spare``) is the 1.0 GHz revision with 972 spare cells on former
fill sites (specification, section 15, and run p01), with the same
function, timing and views. The metal revision (``rmsc_metal``) is the
spare revision with register revision 2 made on its metal and via layers
(specification, section 16, and runs m01 and m02), which changes only the
masks M1 to M3 and V1 to V2. It reads REVISION 0x02 in ID and
differs from the others only as section 3.3 of the interface states. The
revisions run at the clock rates below.

==================  ===========  ==============  ===============
Revision            ``clk``      ``axil_clk``    Sign-off run
==================  ===========  ==============  ===============
Base                960 MHz      480 MHz         s04
1.0 GHz             1.0 GHz      500 MHz         s05
1.1 GHz grade       1.1 GHz      550 MHz         s08
Compact             1.0 GHz      500 MHz         s10
Spare               1.0 GHz      500 MHz         s12
Metal               1.0 GHz      500 MHz         s16
==================  ===========  ==============  ===============

The 1.1 GHz grade runs ``clk`` at 909 ps and ``axil_clk`` at 1,818 ps. The
compact derivative runs them at 1,000 ps and 2,000 ps, as the 1.0 GHz
revision does. The outlines are given below.

==================  ========================  ========================
Outline             Base, 1.0 GHz, 1.1 GHz,   Compact
                    spare, metal
==================  ========================  ========================
die                 382.320 x 274.320 um      330.912 x 237.600 um
die area            104,878 um2               78,625 um2
core                378.000 x 270.000 um      326.592 x 233.280 um
==================  ========================  ========================

The core lies 2.16 um inside the die on every side in both outlines.

The sign-off figures below are taken at the slow corner (SS, 0.63 V,
100 C) for setup and power, and at the fast corner (FF, 0.77 V, 0 C) for
hold.

1. Clocks
=========

``axil_clk`` must be ``clk`` divided by 2, with its rising edges aligned to
those of ``clk`` at the block's pins. The block times every path between
the two clocks as a synchronous path of one ``clk`` period, and its own
trees are balanced for that (specification, section 11.4). The chip must
keep the arrival difference of the two clocks at the pins within the
limits of section 1.1.

1.1 Arrival difference at the pins
----------------------------------

With ``clk`` late by *d* at its pin, the hold slack of the paths from
``axil_clk`` to ``clk`` and the setup slack of the paths from ``clk`` to
``axil_clk`` shrink by *d*. With ``axil_clk`` late, the hold slack of the
paths from ``clk`` to ``axil_clk`` and the setup slack of the paths from
``axil_clk`` to ``clk`` shrink instead. The allowed difference in each
direction is therefore the smaller of its two worst slacks. These slacks
already include the 30 ps setup and 8 ps hold uncertainty of the
constraints, so the difference comes on top of that margin.

The sign-off lists only the worst path of each endpoint. For the hold from
``axil_clk`` to ``clk`` that path is the crossing itself, and at FF in run
s04 it is the block's worst hold path, so the sign-off's figures are given.
In runs s05 and s08 the worst hold path at FF ends at a macro (+7.5 ps),
and in run s10 it ends at one as well (+8.2 ps). For these runs the
figure given is the worst hold slack of the endpoints whose worst path is
a crossing. At most endpoints of the other three kinds a path
within one clock domain is worse and hides the crossing. Those figures come
from an OpenSTA session with the hand-off views of section 8 (source
"views"), which carry the layout tool's extraction. On crossing paths that
both timers report, the two differ by up to 13.4 ps either way, so the
"views" figures are estimates to that extent. The "views" figures of every
revision are made by ``make crossing-slacks``. The worst crossing slacks of
each revision are listed below, in ps.

===============================  ======  ======  =======  =======  =======  =======  =======  =======  ====================
Worst slack (ps)                 Base    Base    1.0 GHz  1.0 GHz  1.1 GHz  1.1 GHz  Compact  Compact  Source
                                 SS      FF      SS       FF       SS       FF       SS       FF
===============================  ======  ======  =======  =======  =======  =======  =======  =======  ====================
hold, ``axil_clk`` to ``clk``    +60.5   +5.2    +129.6   +40.5    +129.6   +40.5    +74.0    +19.3    s04, s05, s08, s10
setup, ``clk`` to ``axil_clk``   +383.4  +443.7  +341.7   +402.0   +250.3   +310.6   +343.2   +412.8   views
hold, ``clk`` to ``axil_clk``    +65.2   +41.8   +73.3    +59.6    +72.7    +59.6    +42.5    +25.5    views
setup, ``axil_clk`` to ``clk``   +205.5  +362.1  +137.0   +320.4   +46.2    +229.9   +125.8   +341.4   views
===============================  ======  ======  =======  =======  =======  =======  =======  =======  ====================

Hold at the fast corner sets both limits of the base, the 1.0 GHz
revision and the compact derivative. In the grade the setup from
``axil_clk`` to ``clk`` at SS sets the limit with ``axil_clk`` late. In the
derivative, four registers of ``axil_clk`` have a crossing from ``clk`` as
the worst hold path at their inputs at FF in run s10, the worst of them at
+23.3 ps. That is 2.2 ps below the views' figure, so the derivative's
limit with ``axil_clk`` late is taken from the sign-off. The allowed
arrival difference at the pins that follows from these figures is given
below.

==================================  ==========  ==========  ==========  ==========
Clock pin that arrives late         Base        1.0 GHz     1.1 GHz     Compact
==================================  ==========  ==========  ==========  ==========
``clk``, by at most                 5.2 ps      40.5 ps     40.5 ps     19.3 ps
``axil_clk``, by at most            41.8 ps     59.6 ps     46.2 ps     23.3 ps
==================================  ==========  ==========  ==========  ==========

ECO round 1 (run e01) widened the limit of 5.2 ps with ``clk`` late for
the 1.0 GHz revision, because a chip-level tree that builds ``axil_clk``
through a divider is hard to hold that close. The shift mode times the
crossings from ``axil_clk`` to ``clk`` with the same hold slack, so the
``clk`` limit holds in scan shift as well. The grade's round changed no
cell on a crossing, and its 46.2 ps limit with ``axil_clk`` late is an
estimate from the views, to the 13.4 ps stated above.

The compact derivative was laid out from the base's synthesized netlist
and had no ECO round on its crossings. Its limit with ``clk`` late is
therefore 19.3 ps, about half that of the 1.0 GHz revision, and the chip's
clock trees must be balanced to it. Its scan shift mode gives the same
crossing hold slacks as its functional mode in run s10.

The spare and metal revisions keep every clock wire and every cell on a
crossing of the 1.0 GHz revision, and their views give crossing hold
slacks at FF at or above the 1.0 GHz revision's (runs p01 and m02). Their
limits are therefore those of the 1.0 GHz revision, 40.5 ps with ``clk``
late and 59.6 ps with ``axil_clk`` late. In the metal revision the setup
from ``axil_clk`` to ``clk`` at SS falls from +137.0 to +102.1 ps through
the new HEIGHT logic, which still leaves it above both limits.

1.2 Clock pins
--------------

The clock pins present the load below, taken from the hand-off Liberty
views of each revision. The base, the 1.0 GHz revision and the grade have
the same clock trees, and their pin loads are equal. The compact
derivative has trees of its own. Its ``clk`` root buffer is placed at the
south edge of the logic band, about 97 um of wire from the ``clk`` pin,
so that pin presents about 2.8 times the load of the others.

==============================  ==========  ==========  ==========
Pin capacitance                 slow        typical     fast
==============================  ==========  ==========  ==========
``clk``                         4.04 fF     4.22 fF     4.50 fF
``axil_clk``                    0.94 fF     0.97 fF     1.02 fF
``clk``, compact                11.21 fF    11.39 fF    11.67 fF
``axil_clk``, compact           0.90 fF     0.93 fF     0.98 fF
==============================  ==========  ==========  ==========

The ECO rounds left the trees as they were, and runs s04, s05 and s08
give the same figures. The insertion delay below is the sign-off's clock arrival
from the pin to the block's registers in functional mode.

==============================  ==========  ==========  ==========  ===============
Insertion delay                 SS          TT          FF          Runs
==============================  ==========  ==========  ==========  ===============
``clk``                         270.7 ps    208.7 ps    174.2 ps    s04, s05, s08
``axil_clk``                    257.1 ps    190.2 ps    151.0 ps    s04, s05, s08
``clk``, compact                244.0 ps    183.3 ps    150.3 ps    s10
``axil_clk``, compact           239.3 ps    176.7 ps    140.1 ps    s10
==============================  ==========  ==========  ==========  ===============

In scan shift both clocks are driven by the tester at 100 MHz with
``scan_en`` and ``test_mode`` high (section 5).

2. Resets
=========

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time. Each
is sampled by a two-flop synchronizer of its own clock and acts two cycles
after the pin. A reset pulse must last at least two cycles of its pin's
clock, with that clock running, which gives the minimum widths below.

==================  ============  ==========  ==========  ==========  ==========
Minimum pulse       Clock         Base        1.0 GHz     1.1 GHz     Compact
==================  ============  ==========  ==========  ==========  ==========
``rst_n``           ``clk``       2.08 ns     2.00 ns     1.82 ns     2.00 ns
``axil_rst_n``      ``axil_clk``  4.17 ns     4.00 ns     3.64 ns     4.00 ns
==================  ============  ==========  ==========  ==========  ==========

Either reset can be applied alone, and the other domain keeps running. A
reset of ``rst_n`` alone clears the core and the pixel ports and leaves the
register file as it is. A reset of ``axil_rst_n`` alone returns the
registers to their reset values and the AXI4-Lite port to idle, while the
core finishes its stripes. The full behaviour of each is given in the
interface description, section 6. In ``test_mode`` the synchronizers are
bypassed and each pin acts directly.

3. Stream sources and sinks
===========================

The source must keep to the stripe rules of the specification (section 3).
Lines are made of consecutive pixels, with at least 8 idle clocks between
lines and at least ``6 T + 8`` idle clocks between stripes. The sink must
take one pixel per clock, because there is no backpressure. The latency is
fixed (specification, section 3.3), and the autofocus statistics path must
be matched to it.

4. Ports
========

4.1 Port timing
---------------

The pixel ports are registered next to their pins. A port budget is the
share of the clock period left to the chip outside the block, counted from
the mean clock arrival at the block's registers. The budgets below hold at
every revision.

=====================  ==============  ==============
Ports                  Input (ps)      Output (ps)
=====================  ==============  ==============
``s_axis_*``           420
``m_axis_*``                           480
``s_axil_*``           950             950
=====================  ==============  ==============

With the chip taking its whole budget, the block leaves the worst port
slacks below, in ps, at SS for setup and at FF for hold.

=====================  ========  ========  ========  ========  ========  ========  ========  ========
Ports                  Base      Base      1.0 GHz   1.0 GHz   1.1 GHz   1.1 GHz   Compact   Compact
                       setup     hold      setup     hold      setup     hold      setup     hold
=====================  ========  ========  ========  ========  ========  ========  ========  ========
``s_axis_*`` in        +353.2    +17.4     +311.2    +17.2     +220.5    +16.2     +293.9    +19.9
``m_axis_*`` out       +311.4    +71.9     +270.0    +72.1     +178.7    +73.1     +215.4    +65.8
``s_axil_*`` in        +659.0    +11.5     +575.7    +11.5     +393.7    +11.5     +617.2    +10.0
``s_axil_*`` out       +875.7    +53.3     +792.4    +53.3     +610.4    +53.3     +788.3    +51.1
Run                    s04       s04       s05       s05       s08       s08       s10       s10
=====================  ========  ========  ========  ========  ========  ========  ========  ========

The figures are the worst endpoint slacks whose path starts or ends at a
port of the group, as ``scripts/port_slacks.py`` reads them from a
sign-off run.

4.2 Pin map
-----------

The pins are those of the abstract (section 8.1) and are the same at the
base, the 1.0 GHz revision and the grade. Those of the compact derivative
are given in section 4.3. Each is a rectangle of 0.024 x 0.084 um that
touches the die edge, on M4 on the west and east edges and on M5 on the
north and south edges. Positions are pin centres, measured along the edge from the die's
lower left corner (x on the north and south edges, y on the west and east
edges). Where a bus is given as one row, its bits lie within the span, not
always in order, and the abstract gives the position of each bit.

The west edge carries the pixel input.

==========================  =====  ==============  ==============
Pins                        Layer  From (um)       To (um)
==========================  =====  ==============  ==============
``s_axis_tvalid``           M4     185.628
``s_axis_tlast``            M4     186.012
``s_axis_tdata[11:0]``      M4     186.492         187.740
``s_axis_tuser``            M4     190.140
==========================  =====  ==============  ==============

The east edge carries the pixel output.

==========================  =====  ==============  ==============
Pins                        Layer  From (um)       To (um)
==========================  =====  ==============  ==============
``m_axis_tdata[11:0]``      M4     148.476         150.300
``m_axis_tuser``            M4     164.988
``m_axis_tvalid``           M4     165.084
``m_axis_tlast``            M4     165.852
==========================  =====  ==============  ==============

Pin placement set apart the bits of the AXI4-Lite port that the register
map never reads (address bits 1:0 and data bits 31:28) or always drives low
(bit 0 of both responses). The other 97 signal pins of the port, from
``s_axil_wstrb[3]`` to ``s_axil_wdata[9]`` and with ``axil_rst_n`` among
them, are interleaved within one span. The north edge carries the
AXI4-Lite port as listed below.

==================================  =====  ==============  ==============
Pins                                Layer  From (um)       To (um)
==================================  =====  ==============  ==============
``s_axil_wdata[31:28]``             M5     5.052           5.340
``axil_clk``                        M5     121.404
``s_axil_*``, ``axil_rst_n``        M5     121.500         130.716
``s_axil_rresp[0]``                 M5     194.844
``s_axil_bresp[0]``                 M5     195.132
``s_axil_awaddr[1:0]``              M5     376.956         377.052
``s_axil_araddr[1:0]``              M5     377.148         377.244
==================================  =====  ==============  ==============

The south edge carries the core clock and reset and the test pins.

==================================  =====  ==============  ==============
Pins                                Layer  From (um)       To (um)
==================================  =====  ==============  ==============
``scan_in[0]``                      M5     5.052
``scan_in[15:10]``                  M5     5.148           5.628
``scan_in[3:1]``                    M5     5.724           5.916
``rst_n``                           M5     127.260
``test_mode``                       M5     127.740
``scan_en``                         M5     180.636
``scan_out[15:0]``                  M5     187.644         192.252
``clk``                             M5     193.308
``scan_in[9:4]``                    M5     376.188         377.244
==================================  =====  ==============  ==============

4.3 Pin map of the compact derivative
-------------------------------------

The compact derivative keeps every pin on the edge and layer of section
4.2, as the same rectangle, and in the same order along the edge. Only the
positions change with its outline. On the north and south edges each pin
keeps about its share of the edge's length. On the west and east edges the
macro rows leave only the logic band open, so the 15 pixel pins of each
edge stand in the band at a pitch of 0.96 um. Positions are measured as in
section 4.2 and are read from the derivative's routed DEF, which its
abstract matches.

The west edge carries the pixel input.

==========================  =====  ==============  ==============
Pins                        Layer  From (um)       To (um)
==========================  =====  ==============  ==============
``s_axis_tvalid``           M4     112.092
``s_axis_tlast``            M4     113.052
``s_axis_tdata[11:0]``      M4     114.012         124.572
``s_axis_tuser``            M4     125.532
==========================  =====  ==============  ==============

The east edge carries the pixel output.

==========================  =====  ==============  ==============
Pins                        Layer  From (um)       To (um)
==========================  =====  ==============  ==============
``m_axis_tdata[11:0]``      M4     112.092         122.652
``m_axis_tuser``            M4     123.612
``m_axis_tvalid``           M4     124.572
``m_axis_tlast``            M4     125.532
==========================  =====  ==============  ==============

The north edge carries the AXI4-Lite port, with the same 97 pins
interleaved in one span as in section 4.2.

==================================  =====  ==============  ==============
Pins                                Layer  From (um)       To (um)
==================================  =====  ==============  ==============
``s_axil_wdata[31:28]``             M5     5.004           5.292
``axil_clk``                        M5     105.084
``s_axil_*``, ``axil_rst_n``        M5     105.180         114.396
``s_axil_rresp[0]``                 M5     168.636
``s_axil_bresp[0]``                 M5     168.876
``s_axil_awaddr[1:0]``              M5     325.644         325.740
``s_axil_araddr[1:0]``              M5     325.836         325.932
==================================  =====  ==============  ==============

The south edge carries the core clock and reset and the test pins.

==================================  =====  ==============  ==============
Pins                                Layer  From (um)       To (um)
==================================  =====  ==============  ==============
``scan_in[0]``                      M5     5.004
``scan_in[15:10]``                  M5     5.100           5.580
``scan_in[3:1]``                    M5     5.676           5.868
``rst_n``                           M5     110.172
``test_mode``                       M5     110.556
``scan_en``                         M5     156.348
``scan_out[15:0]``                  M5     162.396         166.380
``clk``                             M5     167.292
``scan_in[9:4]``                    M5     325.452         325.932
==================================  =====  ==============  ==============

5. Scan
=======

The block has 16 scan chains, stitched by placement, each within one clock
domain. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. For shift,
``scan_en`` and ``test_mode`` are held high and both clocks run at
100 MHz, so the longest chain loads in 982 cycles (9.82 us). The scan flop
has only an inverting output, so a chain's output is the inverse of its
input wherever the flops and inverters on it are odd in number.

The lengths are from the layout's chain report, and the inversions from the
scan-shift check among the own checks of run s04. ECO round 1 (run e01)
left the chains as they were, and the scan-shift check of the 1.0 GHz
layout gives the same lengths and inversions. So does that of the 1.1 GHz
grade. The chains of the base layout are listed below.

======  ================  =================  =============  ======  =========
Chain   Input             Output             Clock          Flops   Inverted
======  ================  =================  =============  ======  =========
0       ``scan_in[0]``    ``scan_out[0]``    ``clk``        982     no
1       ``scan_in[1]``    ``scan_out[1]``    ``clk``        982     no
2       ``scan_in[2]``    ``scan_out[2]``    ``clk``        981     yes
3       ``scan_in[3]``    ``scan_out[3]``    ``clk``        982     no
4       ``scan_in[4]``    ``scan_out[4]``    ``clk``        982     no
5       ``scan_in[5]``    ``scan_out[5]``    ``clk``        981     yes
6       ``scan_in[6]``    ``scan_out[6]``    ``clk``        982     no
7       ``scan_in[7]``    ``scan_out[7]``    ``clk``        982     no
8       ``scan_in[8]``    ``scan_out[8]``    ``clk``        981     yes
9       ``scan_in[9]``    ``scan_out[9]``    ``clk``        982     no
10      ``scan_in[10]``   ``scan_out[10]``   ``clk``        981     yes
11      ``scan_in[11]``   ``scan_out[11]``   ``clk``        982     no
12      ``scan_in[12]``   ``scan_out[12]``   ``clk``        982     no
13      ``scan_in[13]``   ``scan_out[13]``   ``axil_clk``   200     no
14      ``scan_in[14]``   ``scan_out[14]``   ``clk``        981     yes
15      ``scan_in[15]``   ``scan_out[15]``   ``clk``        982     no
======  ================  =================  =============  ======  =========

The chains hold 14,925 flops. The reset synchronizers are not on a chain.

The compact derivative's chains were stitched by its own placement. Its
scan-shift check (own checks of run c01) gives the lengths, clocks and
inversions of the base for every chain except chains 13 and 14, which are
swapped as listed below. The longest chain still holds 982 flops.

======  ================  =================  =============  ======  =========
Chain   Input             Output             Clock          Flops   Inverted
======  ================  =================  =============  ======  =========
13      ``scan_in[13]``   ``scan_out[13]``   ``clk``        981     yes
14      ``scan_in[14]``   ``scan_out[14]``   ``axil_clk``   200     no
======  ================  =================  =============  ======  =========

6. Power
========

6.1 Supply pins
---------------

The supply pins are the block's M9 straps. Every strap runs the core
height from y = 2.151 um to 272.169 um, and the straps of the two nets
alternate. The straps of each net are listed below, with x given at the
strap centre.

=========  ======  =============  ==========  ==========
Net        Straps  First x        Pitch       Width
=========  ======  =============  ==========  ==========
``VDD``    38      7.184 um       9.984 um    1.6 um
``VSS``    37      12.176 um      9.984 um    1.6 um
=========  ======  =============  ==========  ==========

The compact derivative's straps have the same pitch, width and order
over its own core. They run from y = 2.151 um to 235.449 um, and their
numbers are given below (routed DEF of run c01).

=========  ======  =============  ==========  ==========
Net        Straps  First x        Pitch       Width
=========  ======  =============  ==========  ==========
``VDD``    33      7.184 um       9.984 um    1.6 um
``VSS``    32      12.176 um      9.984 um    1.6 um
=========  ======  =============  ==========  ==========

The IR drop of section 6.2 takes every strap as fed, so the chip's grid
must connect to each of them.

6.2 Power and IR drop
---------------------

Power is measured by the sign-off on the simulated workload at SS in
functional mode, at the revision's own clock. The macros' power comes from
their typical-only timing views, with 4 mW for each 256 x 256 macro and
2 mW for each 256 x 128 macro added on top, so the macro figures are
estimates (section 8.5). The figures of the four revisions follow.

=========================  =================  =================  =================  =================
Figure                     Base (s04)         1.0 GHz (s05p)     1.1 GHz (s08)      Compact (s10)
=========================  =================  =================  =================  =================
power at the workload      123.5 mW           126.1 mW           132.7 mW           125.7 mW
of which macros            99.6 mW (81%)      101.3 mW (80%)     105.6 mW (80%)     101.4 mW (81%)
IR drop, ``VDD``           2.11% (13.3 mV)    2.20% (13.9 mV)    2.42% (15.2 mV)    1.69% (10.7 mV)
IR drop, ``VSS``           1.99% (12.6 mV)    2.08% (13.1 mV)    2.28% (14.4 mV)    1.79% (11.3 mV)
=========================  =================  =================  =================  =================

The 1.0 GHz figures come from the power and IR checks of run s05, run
again with the workload at 1,000 ps, because run s05 itself ran the
workload at the base's period (run record s05). Run s08 ran the workload
at 909 ps, and run s10 at 1,000 ps. The static IR drop is the
block's own, with each net fed at its M9 pins as an ideal supply. It is
held to 2.5% of the supply on each rail at SS. The chip-level grid must
leave that share to the block, because the drops of the levels add.

M8 runs over the macros only. An M8 strap over the standard-cell rows
would leave the rails under it without a via stack where the reserved M7
tracks fall, so the rows are fed from M9 directly (specification, section
11.3).

7. Routing above the block
==========================

Signals use M1 to M7, and M8 and M9 carry only the power mesh. Every third
M7 track, from the first, is kept free over the whole die height for the
ISP fabric that crosses above the block. The block's DEF places the
vertical M7 tracks at x = 0.016 um with a pitch of 0.064 um, so the free
tracks lie at x = 0.016 + 0.192 *k* um for *k* = 0 to 1,991, 1,992 tracks
in all. No wire, patch or via of the block lies on them (own checks of run
s04).

The compact derivative's DEF places its 5,171 vertical M7 tracks from the
same x and at the same pitch. Its free tracks therefore lie at
x = 0.016 + 0.192 *k* um for *k* = 0 to 1,723, 1,724 tracks in all
(floorplan of run c01). No signal shape of the derivative lies on them
(own checks of run c01).

8. Hand-off views
=================

Each revision of the block is handed off as one folder of views, made from
its routed layout by ``make views`` (``views-base`` for the 960 MHz base,
``views-eco`` for the 1.0 GHz revision, ``views-grade`` for the 1.1 GHz
grade and ``compact-views`` for the compact derivative, whose folder is
``build/compact/views``). The views of a revision and the
way each is made are as follows.

=============================  ========================================  ===============
File                           Made from                                 Corner
=============================  ========================================  ===============
``rmsc.gds``                   routed layout with cells and macros       none
                               merged, copied
``rmsc.lef``                   abstract written by the layout tool,      none
                               with the free M7 tracks opened (8.1)
``rmsc_slow.lib``              timing model written by the layout tool   slow (SS)
                               (8.2)
``rmsc_typical.lib``           as above                                  typical (TT)
``rmsc_fast.lib``              as above                                  fast (FF)
``rmsc.v``                     routed netlist, copied                    none
``rmsc.spef``                  parasitics extracted by the layout        one set for all
                               tool, copied
``rmsc_func_<corner>.sdc``     functional constraints with the           each corner
                               layout's clock arrivals (8.3)
``rmsc_shift_<corner>.sdc``    scan shift constraints, made likewise     each corner
=============================  ========================================  ===============

The derivative's folder holds the same files, and its views name the
block ``rmsc`` as those of the other revisions do. Its abstract measures
330.912 x 237.600 um.

8.1 Abstract
------------

The abstract is written by the layout tool with each used layer covered by
one obstruction over the whole block. M7 is then cut into strips that cover
every M7 track except the free ones of section 7. A strip ends one M7
spacing (0.032 um) from the edge of a minimum-width wire on a free track,
so the chip router can use each free track over the whole height of the
block. The pins are those of section 4.2.

8.2 Timing models
-----------------

Each Liberty view is written in a session that holds only its own corner,
under that corner's functional SDC without its driving cells, with the
extracted parasitics of the layout. The gate inputs of a cell are timed one
by one, as OpenSTA times them. Setup and hold checks at the input pins
include the on-chip variation derates of the constraints. The
clock-to-output arcs exclude them, because a timer derates the delays of a
cell but not its checks. Each clock-to-output arc is given as a late table
and an early table (the group with an ``sdf_cond``). Tables run from zero
clock slew and from the pin's own load.

The layout tool writes the setup arcs and the late clock-to-output arcs up
to 1.02 ps above what its own timer gives for the same paths, never below.
The cause is not known. These arcs are therefore pessimistic by up to
1.5 ps against the block's timing, and every other arc agrees with it to
0.5 ps.

8.3 Constraints
---------------

The SDC files stand alone. They name no register of the netlist and need
no script beside them. In the project's constraints the port budgets of
section 4.1 count from the mean clock arrival at the block's registers. In
the hand-off files that arrival is added into each port delay, the late
arrival into every ``-max`` value and the early arrival into every
``-min`` value. The arrival changes with the corner, so each corner has a
file of its own, and each file lists the arrivals it holds in its header.
The clocks are set as propagated. The files of the 1.0 GHz revision and
of the compact derivative are made with the ``clk`` period of 1000 ps and
``axil_clk`` at 2000 ps, and those of the grade with 909 ps and 1,818 ps.

8.4 Checks of the views
-----------------------

Three checks of ``make own-checks`` compare the views with the layout.
They pass on the views of all four revisions (verification, section 4).

==================  ====================================================  =========
Check               Pass condition                                        Limit
==================  ====================================================  =========
``views_sdc``       each SDC read in a fresh ``sta`` session with the     1.0 ps
                    netlist, the corner's cell libraries and the SPEF
                    gives no warning or error, and its worst setup and
                    hold slack match ``sta`` under the project's own
                    constraints
``views_liberty``   each hold arc and early clock-to-output arc of a      0.5 ps
                    view matches the routed block timed in ``sta`` under
                    the same constraints and parasitics, and each setup
                    and late clock-to-output arc lies at most 1.5 ps
                    above it and 0.5 ps below it
``views_lef``       no M7 obstruction reaches a free track, every M7      0
                    shape of the layout lies under an obstruction, and
                    every pin is on its edge and layer
==================  ====================================================  =========

The own checks of run c01 give the results below on the views of the
compact derivative, each the worst over its corners or files.

=============================  ==================================  ==========  ========
Own check                      Figure                              Result      Limit
=============================  ==================================  ==========  ========
``sdc_read``, 6 files          warnings and errors                 0           0
``sdc_slack``, 6 files         slack gap against ``sta``           0.14 ps     1.0 ps
``liberty``, 3 corners         gap, hold and early arcs            0.39 ps     0.5 ps
``liberty_late``, 3 corners    gap, setup and late arcs            1.02 ps     1.5 ps
``lef_m7_open``                M7 obstructions on a free track     0           0
``lef_m7_covered``             M7 shapes outside an obstruction    0           0
``lef_pins``                   pins off their edge or layer        0           0
=============================  ==================================  ==========  ========

8.5 Estimates
-------------

The SRAM macros have typical timing and power views only, and the same
view serves every corner. Every figure that rests on a path into or out of
a macro, and every macro power figure, is therefore an estimate. This
covers the macro paths in the Liberty views of every corner, the macro
share of power in section 6.2 and the IR drop that follows from it. The
macros are black boxes in DRC and LVS.

9. Known limits
===============

The shift SDC holds ``scan_en`` at 1 by case analysis. In a plain OpenSTA
session that holds ``SE`` at 1 on the five integrated clock gates as well,
and OpenSTA then disables the arc of each gate that has no condition and
carries the rising clock edge. The shift paths into the 7,651 flops behind
the gates and into 10 scan outputs are then not timed. With the base views
at the slow corner, ``check_setup`` reports 12,962 unconstrained endpoints.
The sign-off times these paths. A chip that times the shift mode in
OpenSTA should set the case analysis on the ``SE`` pins of the 14,925 scan
flops instead of on ``scan_en``. The same session then reports no
unconstrained endpoint.

The compact derivative's shift SDC holds ``scan_en`` at 1 in the same way,
and the same workaround applies to its views. Its netlist has six
integrated clock gates, one more than the base, because the layout tool
also cloned the gate of pass 0. They gate the same flops as the five gates
of the base. The count of unconstrained endpoints was not taken on the
derivative's views.

The spare and metal revisions hold 54 spare scan flops whose clock, data,
scan and enable pins are tied low and whose outputs are open. A timing
session on their views therefore warns of 54 unclocked register pins, all
of them ``spare_*_flop0/CLK``. The warning can be waived by that name, and
the project's own SDC check does so only where every pin in it is such a
clock. The spares are not on any scan chain.

10. Metal fixes
===============

A later functional fix on the spare or metal revision is made on its metal
and via layers alone, from the 972 spares of the spare revision, of which
964 are left after register revision 2. Every cluster holds 18 spares and a
tie-low cell (specification, section 15). The fix is made in four steps,
each a make stage on the routed database.

1. The patch is a table of pin moves (``connect``, instance, pin, net),
   generated against the routed netlist by ``scripts/metal_patch.py`` and
   proved equal to the fixed RTL's synthesis with the control on the
   unpatched netlist failing.
2. The changed nets keep their wiring. Only wiring on M1 to M3 that served
   a moved pin alone is removed, and wiring from V3 up stays as a dead-end
   branch.
3. The router adds, on M2 and M3, the new nets and one join for each net
   that gained pins or fell into parts, with every other wire held. A kept
   wire that covers the only access of a moved pin is named, with its
   reason, in ``metal/windows.tsv`` and routed again within a small window.
4. The spliced layout is checked for connectivity and design rules,
   extracted and timed, compared mask by mask with its start, and signed
   off with a ``[frozen]`` table that holds V3 to M9.

Register revision 2 changed M1, V1, M2, V2 and M3 and nothing above
(specification, section 16.2, and run m02). A fix whose spares lie farther
than about 20 um from its logic needs buffers that the spare plan does not
hold near the register file (run m01, section 4).

11. Four-pass derivative
========================

The four-pass derivative ``rmsc_p4`` (specification, section 17) has the
ports, pin edges, port budgets and clocking of the released block, and is
integrated in the same way. This section gives what differs. Its die is
430.704 x 308.880 um. It holds the hardened pass ``rmsc_p4_pass`` four
times, and the chip sees only the top: the passes' pins, straps and
reserved tracks lie inside the top's outline.

11.1 Pins
---------

The pins keep their edges, placed for the derivative's floorplan as listed
below (routed DEF of run d02).

=======================================  =====  ======  ===========================================
Pins                                     Edge   Layer   Place (um)
=======================================  =====  ======  ===========================================
``s_axis_*`` (15)                        west   M4      y 153.132 to 166.572, 0.96 apart
``m_axis_*`` (15)                        east   M4      y 153.132 to 166.572, 0.96 apart
``s_axil_*``, ``axil_clk``,               north  M5      x 3.180 to 54.060, over the west end
``axil_rst_n`` (108)
``scan_in[*]``, ``scan_out[*]`` (32)     south  M5      x 39.084 to 42.060
``clk``, ``rst_n``, ``test_mode``,       south  M5      x 44.076 to 54.060
``scan_en``
=======================================  =====  ======  ===========================================

The pixel pins face the passes' stream pins, and the AXI4-Lite, scan and
control pins stand over the west end, where the register file and the
front units are placed. Every scan output now stands south-west, next to
the scan inputs, because each chain ends on the west end's flops.

11.2 Clocks and the crossing window
-----------------------------------

``axil_clk`` must be ``clk`` divided by 2 with aligned rising edges, as in
section 1. The clock pin loads and the insertion delay to the top's own
registers are listed below, from the flat timing of the assembled layout
(own checks, run d03) and the top's clock report (run d02). The passes'
registers are clocked within 8.4 ps of the top's mean ``clk`` arrival at
every corner.

=====================================  ==========  ==========  ==========
Figure                                 SS          TT          FF
=====================================  ==========  ==========  ==========
``clk`` pin load                       3.71 fF     not taken   4.17 fF
``axil_clk`` pin load                  0.92 fF     not taken   1.00 fF
``clk`` insertion delay                355.4 ps    271.1 ps    223.4 ps
``axil_clk`` insertion delay           337.9 ps    249.3 ps    196.8 ps
=====================================  ==========  ==========  ==========

The ``clk`` tree is deeper than the released block's (270.7 ps at SS),
because the top's registers are balanced to the passes, whose own trees
take 213.5 ps at SS behind their pins. The worst crossing slacks between
the two clocks, from the same flat timing, are listed below.

===============================  ==========  ==========
Worst slack (ps)                 SS          FF
===============================  ==========  ==========
hold, ``axil_clk`` to ``clk``    +117.5      +39.3
setup, ``clk`` to ``axil_clk``   +530.0      +706.1
hold, ``clk`` to ``axil_clk``    +71.4       +48.9
setup, ``axil_clk`` to ``clk``   +85.6       +313.9
===============================  ==========  ==========

``clk`` may therefore arrive late at its pin by at most 39.3 ps, and
``axil_clk`` by at most 48.9 ps, both set by hold at FF. The shift mode
gives the same crossing hold slacks. The derivative's limits lie about
1 ps and 11 ps below the 1.0 GHz revision's.

11.3 Power and supply pins
--------------------------

The supply pins are the top's M9 straps, at the released block's width,
pitch and phase: VDD centred at x = 7.184 um and every 9.984 um, VSS
4.992 um east of each. They run the core's height, over the passes too,
where they lie on the passes' own straps. The chip's grid must feed every
strap.

Power is the sign-off's figure at the workload at SS, each pass counted
with its own run's power. The static IR drop of the two levels adds, and
is held within 2.5% per rail, 2.25% for the pass and 0.25% for the top at
the pass pins (specification, section 17.5). The figures are listed below,
with every strap taken as an ideal feed, as in section 6.2.

=====================================  ==============================
Figure                                 Four-pass derivative
=====================================  ==============================
power at the workload, SS              159.3 mW (run s19)
of which each pass                     34.1 mW (run s18)
IR drop in a pass                      1.62%, 10.2 mV (run s18)
IR drop of the top at the pass pins    0.001% (run d03)
sum at the passes                      1.62% (run d03)
IR drop of the top's own cells         1.80%, 11.3 mV (run s19)
=====================================  ==============================


.. ===========================================================================
.. integration.rst: notes for chip integration of rmsc
.. ===========================================================================

=======================================
RMSC Remosaic Engine: Integration Notes
=======================================

``rmsc`` is integrated as one flat hard block with 16 SRAM macros inside.
It is handed off in four revisions. The first three have the same outline,
pins, clock trees and function. The 1.0 GHz revision is the base layout
after one timing ECO round (run r04), which added delay cells on the
clock-domain crossings. The 1.1 GHz grade is the 1.0 GHz revision after
one more round (run r04), which resized cells on the paths that failed
setup at 909 ps. The compact derivative (``rmsc_compact``) is the same
frozen RTL at 1.0 GHz, floorplanned, placed, clocked and routed anew in a
smaller die (specification, section 14, and run r04). Its outline, pin
positions and pin order along each edge differ from those of the other
three, while its pin edges, clocks and function are the same. The spare
revision (``rmsc_spare``) is the 1.0 GHz revision with 972 spare cells on
former fill sites (specification, section 15, and run r04), with the same
function, timing and views. The metal revision (``rmsc_metal``) is the
spare revision with register revision 2 made on its metal and via layers
(specification, section 16, and run m03), which changes only the
masks M1 to M3 and V1 to V2. It reads REVISION 0x02 in ID and
differs from the others only as section 3.3 of the interface states. The
revisions run at the clock rates below.

==================  ===========  ==============  ===============
Revision            ``clk``      ``axil_clk``    Sign-off run
==================  ===========  ==============  ===============
Base                960 MHz      480 MHz         s22
1.0 GHz             1.0 GHz      500 MHz         s23
1.1 GHz grade       1.1 GHz      550 MHz         s27
Compact             1.0 GHz      500 MHz         s26
Spare               1.0 GHz      500 MHz         s28
Metal               1.0 GHz      500 MHz         s29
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
``axil_clk`` to ``clk`` that path is the crossing itself, so the sign-off's
figures are given. In every run the block's worst hold path at FF ends at
a macro (+8.7 ps in run s22, +7.6 ps in runs s23 and s27 and +7.9 ps in
run s26), so the figure given is the worst hold slack of the endpoints
whose worst path is a crossing. At many endpoints of the other three kinds
a path within one clock domain is worse and hides the crossing. Those
figures come from an OpenSTA session with the hand-off views of section 8
(source "views"), which carry the layout tool's extraction. On crossing
paths that both timers report, the views give setup slacks 0.6 to 18.6 ps
below the sign-off's, and hold slacks from 0.6 ps below to 7.5 ps above
them, so the "views" figures are estimates to that extent. The "views"
figures of every revision are made by ``make crossing-slacks``. The worst
crossing slacks of each revision are listed below, in ps.

===============================  ======  ======  =======  =======  =======  =======  =======  =======  ====================
Worst slack (ps)                 Base    Base    1.0 GHz  1.0 GHz  1.1 GHz  1.1 GHz  Compact  Compact  Source
                                 SS      FF      SS       FF       SS       FF       SS       FF
===============================  ======  ======  =======  =======  =======  =======  =======  =======  ====================
hold, ``axil_clk`` to ``clk``    +73.0   +17.2   +169.8   +65.7    +152.1   +56.5    +65.0    +13.3    s22, s23, s27, s26
setup, ``clk`` to ``axil_clk``   +384.1  +452.8  +316.9   +397.6   +225.9   +306.6   +351.3   +411.8   views
hold, ``clk`` to ``axil_clk``    +44.1   +26.3   +99.6    +59.5    +99.5    +59.5    +61.1    +43.4    views
setup, ``axil_clk`` to ``clk``   +169.3  +336.9  +55.0    +295.2   +17.6    +210.1   +130.8   +334.6   views
===============================  ======  ======  =======  =======  =======  =======  =======  =======  ====================

Hold at the fast corner sets both limits of the base and the compact
derivative. In the 1.0 GHz revision and the grade the setup from
``axil_clk`` to ``clk`` at SS sets the limit with ``axil_clk`` late. In the
base, three registers of ``axil_clk`` have a crossing from ``clk`` as the
worst hold path at their inputs at FF in run s22, the worst of them at
+26.0 ps. That is 0.3 ps below the views' figure, so the base's limit with
``axil_clk`` late is taken from the sign-off. The allowed arrival
difference at the pins that follows from these figures is given below.

==================================  ==========  ==========  ==========  ==========
Clock pin that arrives late         Base        1.0 GHz     1.1 GHz     Compact
==================================  ==========  ==========  ==========  ==========
``clk``, by at most                 17.2 ps     65.7 ps     56.5 ps     13.3 ps
``axil_clk``, by at most            26.0 ps     55.0 ps     17.6 ps     43.4 ps
==================================  ==========  ==========  ==========  ==========

The ECO round of run r04 widened the limit of 17.2 ps with ``clk`` late
for the 1.0 GHz revision, because a chip-level tree that builds
``axil_clk`` through a divider is hard to hold that close. The shift mode
times the crossings from ``axil_clk`` to ``clk`` with the same hold slack,
so the ``clk`` limit holds in scan shift as well. The grade's round
resized five hold buffers and one register on crossings from ``axil_clk``
to ``clk``, which lowers its limit with ``clk`` late to 56.5 ps. The
limits with ``axil_clk`` late of the 1.0 GHz revision and the grade are
estimates from the views, to the 18.6 ps stated above. The sign-off times
the same paths at +68.4 ps (run s23) and +32.4 ps (run s27).

The compact derivative was laid out from the base's synthesized netlist
and had no ECO round on its crossings. Its limit with ``clk`` late is
therefore 13.3 ps, about a fifth of the 1.0 GHz revision's, and the chip's
clock trees must be balanced to it. Its scan shift mode gives the same
crossing hold slacks as its functional mode in run s26.

The spare revision keeps every clock wire and every cell on a crossing of
the 1.0 GHz revision, and its views give crossing hold slacks at FF at or
above the 1.0 GHz revision's (run r04). Its limits are therefore those of
the 1.0 GHz revision, 65.7 ps with ``clk`` late and 55.0 ps with
``axil_clk`` late.

The metal revision's HEIGHT logic lies on the acceptance path from
``u_regfile.height_q[8]`` to the input stage's black level registers,
which crosses from ``axil_clk`` in one ``clk`` period. Its patch therefore
also takes the hold buffer ``hold20919`` off that path at the NAND3
``u_input._0844_`` and puts a spare NAND2 and NOR2 in front of
``u_input.line_open``, whose crossing hold that had lowered (run m04,
specification, section 16.3). Its sign-off (run s31) gives +64.0 ps of
hold at FF at the worst endpoint whose worst path crosses from
``axil_clk`` to ``clk`` (``u_input.event_start``) and +60.0 ps at the
worst that crosses back (``u_regfile.errors_q[1]``), and its views give
+69.8 ps of setup from ``axil_clk`` to ``clk`` at SS. Its limits are
therefore 64.0 ps with ``clk`` late and 60.0 ps with ``axil_clk`` late.
The metal revision of run m03 (commit 3785665, signed off in run s29),
which no release carried, had no timing edit and allowed ``axil_clk``
only 7.4 ps late, an estimate from the views.

1.2 Clock pins
--------------

The clock pins present the load below, taken from the hand-off Liberty
views of each revision. The base, the 1.0 GHz revision and the grade have
the same clock trees, and their pin loads are equal. The compact
derivative has trees of its own. In the base the ``clk`` root buffer is
placed about 104 um north of the south edge, with about 111 um of wire
from the ``clk`` pin, while the derivative's root buffer is about 18 um of
wire from its pin. The base's ``clk`` pin therefore presents about 3.2
times the load of the derivative's.

==============================  ==========  ==========  ==========
Pin capacitance                 slow        typical     fast
==============================  ==========  ==========  ==========
``clk``                         12.81 fF    13.00 fF    13.27 fF
``axil_clk``                    0.95 fF     0.98 fF     1.03 fF
``clk``, compact                4.03 fF     4.21 fF     4.49 fF
``axil_clk``, compact           0.98 fF     1.01 fF     1.06 fF
==============================  ==========  ==========  ==========

The ECO rounds left the trees as they were, and runs s22, s23 and s27
give the same figures to 0.1 ps. The insertion delay below is the
sign-off's clock arrival from the pin to the block's registers in
functional mode.

==============================  ==========  ==========  ==========  ===============
Insertion delay                 SS          TT          FF          Runs
==============================  ==========  ==========  ==========  ===============
``clk``                         254.4 ps    189.9 ps    155.2 ps    s22, s23, s27
``axil_clk``                    244.4 ps    181.1 ps    143.7 ps    s22, s23, s27
``clk``, compact                266.9 ps    201.9 ps    165.8 ps    s26
``axil_clk``, compact           260.0 ps    192.4 ps    152.6 ps    s26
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
``s_axis_*`` in        +341.0    +20.3     +299.4    +21.1     +209.7    +21.0     +292.4    +15.1
``m_axis_*`` out       +249.3    +78.2     +207.5    +77.3     +115.4    +77.4     +226.6    +68.7
``s_axil_*`` in        +685.8    +11.4     +570.5    +11.4     +388.6    +11.4     +605.1    +10.6
``s_axil_*`` out       +863.2    +51.5     +779.8    +51.5     +597.8    +51.5     +818.8    +51.1
Run                    s22       s22       s23       s23       s27       s27       s26       s26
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
``s_axis_tvalid``           M4     173.052
``s_axis_tdata[11:0]``      M4     186.108         187.548
``s_axis_tlast``            M4     188.316
``s_axis_tuser``            M4     189.756
==========================  =====  ==============  ==============

The east edge carries the pixel output.

==========================  =====  ==============  ==============
Pins                        Layer  From (um)       To (um)
==========================  =====  ==============  ==============
``m_axis_tdata[11:0]``      M4     157.404         158.652
``m_axis_tuser``            M4     170.556
``m_axis_tlast``            M4     170.844
``m_axis_tvalid``           M4     171.132
==========================  =====  ==============  ==============

Pin placement set apart the bits of the AXI4-Lite port that the register
map never reads (address bits 1:0 and data bits 31:28) or always drives low
(bit 0 of both responses). The other 97 signal pins of the port, from
``s_axil_wstrb[3]`` to ``s_axil_wvalid`` and with ``axil_rst_n`` among
them, are interleaved within one span, and ``axil_clk`` is placed as its
third pin. The north edge carries the AXI4-Lite port as listed below.

==================================  =====  ==============  ==============
Pins                                Layer  From (um)       To (um)
==================================  =====  ==============  ==============
``s_axil_wdata[31:28]``             M5     5.052           5.340
``s_axil_*``, ``axil_rst_n``        M5     120.444         129.756
``axil_clk``                        M5     120.636
``s_axil_rresp[0]``                 M5     187.452
``s_axil_bresp[0]``                 M5     194.748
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
``rst_n``                           M5     128.028
``test_mode``                       M5     128.124
``scan_en``                         M5     182.460
``scan_out[15:0]``                  M5     187.740         192.924
``clk``                             M5     193.020
``scan_in[9:4]``                    M5     376.188         377.244
==================================  =====  ==============  ==============

4.3 Pin map of the compact derivative
-------------------------------------

The compact derivative keeps every pin on the edge and layer of section
4.2, as the same rectangle. Its pins follow the order along each edge that
``compact/pin_order.txt`` records from an earlier base layout, and on the
north and south edges each pin keeps about its share of the edge's length
in that layout. The base of run r04 placed its pins afresh, so the order
on every edge now differs from that of section 4.2. On the west and east
edges the macro rows leave only the logic band open, so the 15 pixel pins
of each edge stand in the band at a pitch of 0.96 um. Positions are
measured as in section 4.2 and are read from the derivative's routed DEF,
which its abstract matches.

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
scan-shift check among the own checks, both of run r04. The ECO round
left the chains as they were, and the scan-shift check of the 1.0 GHz
layout gives the same lengths and inversions. So does that of the 1.1 GHz
grade. The chains of the base layout are listed below.

======  ================  =================  =============  ======  =========
Chain   Input             Output             Clock          Flops   Inverted
======  ================  =================  =============  ======  =========
0       ``scan_in[0]``    ``scan_out[0]``    ``clk``        982     no
1       ``scan_in[1]``    ``scan_out[1]``    ``clk``        982     no
2       ``scan_in[2]``    ``scan_out[2]``    ``clk``        982     no
3       ``scan_in[3]``    ``scan_out[3]``    ``clk``        982     no
4       ``scan_in[4]``    ``scan_out[4]``    ``clk``        982     no
5       ``scan_in[5]``    ``scan_out[5]``    ``clk``        982     no
6       ``scan_in[6]``    ``scan_out[6]``    ``clk``        981     yes
7       ``scan_in[7]``    ``scan_out[7]``    ``clk``        982     no
8       ``scan_in[8]``    ``scan_out[8]``    ``clk``        982     no
9       ``scan_in[9]``    ``scan_out[9]``    ``clk``        982     no
10      ``scan_in[10]``   ``scan_out[10]``   ``clk``        982     no
11      ``scan_in[11]``   ``scan_out[11]``   ``clk``        982     no
12      ``scan_in[12]``   ``scan_out[12]``   ``clk``        981     yes
13      ``scan_in[13]``   ``scan_out[13]``   ``axil_clk``   200     no
14      ``scan_in[14]``   ``scan_out[14]``   ``clk``        982     no
15      ``scan_in[15]``   ``scan_out[15]``   ``clk``        982     no
======  ================  =================  =============  ======  =========

The chains hold 14,928 flops. The reset synchronizers are not on a chain.

The compact derivative's chains were stitched by its own placement. Its
scan-shift check (own checks of run r04) gives the lengths, clocks and
inversions of the base for every chain except chains 13 and 14, which are
swapped as listed below. The longest chain still holds 982 flops.

======  ================  =================  =============  ======  =========
Chain   Input             Output             Clock          Flops   Inverted
======  ================  =================  =============  ======  =========
13      ``scan_in[13]``   ``scan_out[13]``   ``clk``        982     no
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
numbers are given below (routed DEF of run r04).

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
Figure                     Base (s22)         1.0 GHz (s23)      1.1 GHz (s27)      Compact (s26)
=========================  =================  =================  =================  =================
power at the workload      123.4 mW           126.1 mW           132.9 mW           125.9 mW
of which macros            99.6 mW (81%)      101.3 mW (80%)     105.6 mW (79%)     101.4 mW (81%)
IR drop, ``VDD``           1.69% (10.6 mV)    1.71% (10.8 mV)    1.78% (11.2 mV)    1.69% (10.7 mV)
IR drop, ``VSS``           1.79% (11.2 mV)    1.83% (11.5 mV)    1.93% (12.1 mV)    1.79% (11.3 mV)
=========================  =================  =================  =================  =================

Runs s23 and s26 ran the workload at 1,000 ps, and run s27 at 909 ps.
The static IR drop is the block's own, with each net fed at its M9 pins as
an ideal supply. It is held to 2.5% of the supply on each rail at SS. The
chip-level grid must leave that share to the block, because the drops of
the levels add.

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
r04).

The compact derivative's DEF places its 5,171 vertical M7 tracks from the
same x and at the same pitch. Its free tracks therefore lie at
x = 0.016 + 0.192 *k* um for *k* = 0 to 1,723, 1,724 tracks in all
(floorplan of run r04). No signal shape of the derivative lies on them
(own checks of run r04).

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
to 0.93 ps above what its own timer gives for the same paths, never below.
The cause is not known. These arcs are therefore pessimistic by up to
1.5 ps against the block's timing, and every other arc agrees with it to
0.5 ps.

8.3 Constraints
---------------

The SDC files stand alone. They name no register of the netlist and need
no script beside them. In the project's constraints the port budgets of
section 4.1 count from the clock arrival at the register nearest the mean
arrival at the block's registers. In the hand-off files that arrival is
added into each port delay, the late arrival into every ``-max`` value
and the early arrival into every ``-min`` value. The arrival changes with
the corner, so each corner has a file of its own, and each file lists the
arrivals it holds in its header. Each file is written by OpenSTA from the
routed netlist and SPEF in a session that holds only its own mode and
corner, so it takes the register that a timing session reading the
project's constraints takes (run h01).
The clocks are set as propagated. The files of the 1.0 GHz revision and
of the compact derivative are made with the ``clk`` period of 1000 ps and
``axil_clk`` at 2000 ps, and those of the grade with 909 ps and 1,818 ps.

8.4 Checks of the views
-----------------------

Three checks of ``make own-checks`` compare the views with the layout
(verification, section 4). They pass on the views of all six revisions
(runs h01 and m04), and every hand-off SDC reads the slack of the
project's own constraints to 0.00 ps.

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

The own checks of runs r04 and h01 give the results below on the views of
the compact derivative, each the worst over its corners or files.

=============================  ==================================  ==========  ========
Own check                      Figure                              Result      Limit
=============================  ==================================  ==========  ========
``sdc_read``, 6 files          warnings and errors                 0           0
``sdc_slack``, 6 files         slack gap against ``sta``           0.00 ps     1.0 ps
``liberty``, 3 corners         gap, hold and early arcs            0.32 ps     0.5 ps
``liberty_late``, 3 corners    gap, setup and late arcs            0.93 ps     1.5 ps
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
carries the rising clock edge. The shift paths into the 7,661 flops behind
the gates and into 9 scan outputs are then not timed. With the base views
at the slow corner, ``check_setup`` reports 12,962 unconstrained endpoints.
The sign-off times these paths. A chip that times the shift mode in
OpenSTA should set the case analysis on the ``SE`` pins of the 14,928 scan
flops instead of on ``scan_en``. The same session then reports no
unconstrained endpoint.

The compact derivative's shift SDC holds ``scan_en`` at 1 in the same way,
and the same workaround applies to its views. Its netlist has four
integrated clock gates, one fewer than the base, in which the layout tool
also cloned the gate ``u_gate_front``. The four gate the same 7,661 flops
as the five gates of the base. The count of unconstrained endpoints was
not taken on the derivative's views.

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
963 are left after register revision 2. Every cluster holds 18 spares and a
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
(specification, section 16.2, and run m03). A fix whose spares lie farther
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
below (routed DEF of run r04).

=======================================  =====  ======  ===========================================
Pins                                     Edge   Layer   Place (um)
=======================================  =====  ======  ===========================================
``s_axis_*`` (15)                        west   M4      y 153.132 to 166.572, 0.96 apart
``m_axis_*`` (15)                        east   M4      y 153.132 to 166.572, 0.96 apart
``s_axil_*``, ``axil_clk``,              north  M5      x 3.180 to 54.060, over the west end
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
(own checks, run d04) and the top's clock report (run r04). The passes'
registers are clocked within 10.9 ps of the top's mean ``clk`` arrival at
every corner.

=====================================  ==========  ==========  ==========
Figure                                 SS          TT          FF
=====================================  ==========  ==========  ==========
``clk`` pin load                       4.84 fF     not taken   5.29 fF
``axil_clk`` pin load                  1.09 fF     not taken   1.17 fF
``clk`` insertion delay                439.4 ps    334.0 ps    274.5 ps
``axil_clk`` insertion delay           416.6 ps    308.0 ps    243.4 ps
=====================================  ==========  ==========  ==========

The ``clk`` tree is deeper than the released block's (254.4 ps at SS),
because the top's registers are balanced to the passes, whose own trees
take 213.5 ps at SS behind their pins. The worst crossing slacks between
the two clocks, from the same flat timing, are listed below.

===============================  ==========  ==========
Worst slack (ps)                 SS          FF
===============================  ==========  ==========
hold, ``axil_clk`` to ``clk``    +130.0      +38.5
setup, ``clk`` to ``axil_clk``   +529.9      +708.9
hold, ``clk`` to ``axil_clk``    +79.4       +49.4
setup, ``axil_clk`` to ``clk``   +88.0       +332.9
===============================  ==========  ==========

``clk`` may therefore arrive late at its pin by at most 38.5 ps, and
``axil_clk`` by at most 49.4 ps, both set by hold at FF. The shift mode
gives the same crossing hold slacks. The derivative's limits lie about
27 ps and 6 ps below the 1.0 GHz revision's.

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
power at the workload, SS              159.4 mW (run s25)
of which each pass                     34.1 mW (run s18)
IR drop in a pass                      1.62%, 10.2 mV (run s18)
IR drop of the top at the pass pins    0.001% (run d04)
sum at the passes                      1.62% (run d04)
IR drop of the top's own cells         1.80%, 11.3 mV (run s25)
=====================================  ==============================


.. ===========================================================================
.. m02.rst: register revision 2 in five masks
.. ===========================================================================

=============================================
Run m02: Register Revision 2 in Five Masks
=============================================

Run m01 made register revision 2 on eight spares of the spare revision but
changed nine masks, M1 to M5 and V1 to V4, although all new wiring lay on
M1 to M3. The router had routed each of the 22 changed nets whole, so nine
nets lost their M4 wiring and five their M5 wiring. Run m02 keeps the
patch, its spares, its 36 pin moves and its proofs, and redoes only the
routing, from the spare revision's routed layout. It was built by ``make
metal`` at 8 threads on commit c04d3ea and signed off in run s16.

1. Method
=========

Each step is a make stage (specification, section 16.2).

1. ``scripts/metal_wiring.py prune`` keeps every wire and via of the
   changed nets, except the wiring on M1 to M3 that served a moved pin
   alone. Wiring from V3 up is never removed. A via left with nothing on
   one of its metals goes as well, since it joins nothing.
2. The plan routes a net without wiring whole. A net that gains a spare
   input, or whose wiring falls into parts, gets a join net that holds its
   loose pins and a 36 nm block pin laid on a kept M2 or M3 wire of each
   part, at least 90 nm from the wire's ends and mid-row on M3.
3. ``metal/route_branches.tcl`` holds every other wire as special wiring,
   cuts a 144 nm gap under each block pin so that the router sees no short
   with the parent, and routes only the plan's nets on M2 and M3.
4. ``scripts/metal_wiring.py splice`` adds the routed wiring to each net,
   and ``check`` proves every changed net connected through its own
   shapes with no shape on a pin of another changed net. The finish stage
   then checks the whole layout's design rules, extracts and times it.

Two other forms of the join were tried first and dropped. A join that
ended on the nearest remaining pin of its net found no access point on a
pin that the kept via already covered, and a join that took over the kept
wire under its block pin made the router count a short at every pin of
the parent. With the gap, the first build left two violations that the
router could not clear. The
B pins of ``u_regfile._1018_`` and ``u_regfile._1023_`` move from
``net949`` to ``eco_rev2_stripes_reset``, and the kept junction of
``net949`` (a V2 and its M2 wires at x = 126.909 um) covered their only
clean access tracks. The only other access lay one track lower, at an
end-of-line distance of 26 nm from the V1 of the neighbouring A1 pin.
A rip-up window of 0.27 um at that junction (``metal/windows.tsv``)
removes 23 shapes of ``net949`` on M2 and M3, and its three parts are
joined on M2 and M3. A third run moved the join anchors on M3 to
mid-row, because one of ``net949``'s joins ended beside a supply via stack
on the row boundary. The finish stage then found no violation.

.. code-block:: text

   net                           pins  lost gained  shapes  removed  removed um  stub um  parts
   net947                          17     3      1     140       11        0.43     0.28      2
   net949                          17     3      0     121       23        6.41     0.53      3
   spare_pass0n_tie                26    16      0     136       35        2.65     0.00      1
   u_regfile._0201_                 5     0      2      21        0        0.00     0.00      3

2. Masks
========

``scripts/mask_diff.py`` compares the routed layouts of the spare and
metal revisions (``build/metal/reports/masks.txt``).

.. code-block:: text

   mask  state    changed      examples
   base  same          0 cells
   M1    differs      22 nets  _0065_, _0066_, _0067_, ...
   V1    differs      22 nets  _0065_, _0066_, _0067_, ...
   M2    differs      22 nets  _0065_, _0066_, _0067_, ...
   V2    differs      21 nets  _0065_, _0066_, _0067_, ...
   M3    differs      21 nets  _0065_, _0066_, _0067_, ...
   V3    same          0 nets
   M4    same          0 nets
   ...
   M9    same          0 nets
   differing masks: M1 V1 M2 V2 M3

No mask above M3 changes, so none is named with a net that needs it. The
wiring of the 22 changed nets against the spare revision compares as
follows, counted shape by shape in the two DEFs.

=======================================  ===========================  ===========================
Figure                                   Nine masks (m01)             Five masks (m02)
=======================================  ===========================  ===========================
changed masks                            9, M1 to M5 and V1 to V4     5, M1 to M3 and V1 to V2
nets whose wiring changed                22                           22
shapes of those nets kept                192                          592
wire added, M2 and M3                    524.7 um                     326.4 um
wire removed                             222.4 um, 110.5 on M4, M5    16.7 um, all on M2 and M3
vias added (V1, V2)                      58, 398                      37, 251
vias removed (V1, V2, V3, V4)            50, 87, 56, 15               29, 21, 0, 0
dead-end wiring left                     none                         0.81 um on 2 nets
setup of the changed paths, SS           +109.3 ps                    +101.9 ps
hold of the changed paths, FF            +59.5 ps                     +58.1 ps
setup WNS of the block, SS (sign-off)    +54.6 ps (s13)               +54.6 ps (s16)
hold WNS of the block, FF (sign-off)     +7.5 ps (s13)                +7.5 ps (s16)
=======================================  ===========================  ===========================

The dead-end wiring is 0.28 um on ``net947`` and 0.53 um on ``net949``,
wiring from M3 up that served only the moved reset pins. Its load is in
the extracted timing.

3. Timing
=========

The worst paths through the patch's new nets, timed on the extracted
layout (``build/metal/reports/changed_paths.txt``), follow.

============================  ===============  ===============  ==============================
Net                           Setup SS / FF    Hold SS / FF     Worst endpoint
============================  ===============  ===============  ==============================
``eco_rev2_height_ok``        +101.9 / +533.2  +208.2 / +78.8   ``u_input.black_g[7]``
``eco_rev2_height_15_n``      +101.9 / +533.2  +222.1 / +85.9   ``u_input.black_g[7]``
``eco_rev2_height_13_14``     +221.4 / +590.8  +208.2 / +78.8   ``u_input.black_g[7]``
``eco_rev2_rdata8``           +517.7 / +747.8  +120.5 / +58.1   ``u_regfile.rdata_q[8]``
``eco_rev2_rdata9``           +481.0 / +736.2  +152.3 / +76.6   ``u_regfile.rdata_q[9]``
``eco_rev2_stripes_reset``    +107.7 / +543.1  +184.3 / +95.0   ``u_regfile.stripes_q[7]``
``eco_rev2_stripes_count0``   +107.7 / +543.1  +181.6 / +88.0   ``u_regfile.stripes_q[7]``
``eco_rev2_stripes_reset_n``  +414.4 / +707.2  +261.0 / +128.7  ``u_regfile.stripes_q[1]``
============================  ===============  ===============  ==============================

The HEIGHT paths lose 7.4 ps of setup against run m01, because the joins
to the HEIGHT nets start from the kept wiring, 11 to 13 um from the
spares, instead of a new tree. The flow's final timing of the whole layout
is unchanged: setup +43.9 ps at SS, hold +9.1 ps at FF, 0 failing
endpoints. The worst crossing slacks from the hand-off views (``make
crossing-slacks``) follow, in ps.

===============================  ==========  ==========  ==========  ==========  ==========  ==========
Worst slack (ps)                 Spare SS    Spare FF    m01 SS      m01 FF      m02 SS      m02 FF
===============================  ==========  ==========  ==========  ==========  ==========  ==========
hold, ``axil_clk`` to ``clk``    +143.0      +50.6       +143.8      +50.9       +143.7      +51.0
setup, ``clk`` to ``axil_clk``   +341.7      +402.0      +341.6      +402.0      +341.7      +402.0
hold, ``clk`` to ``axil_clk``    +73.3       +59.6       +73.3       +59.5       +73.2       +59.7
setup, ``axil_clk`` to ``clk``   +137.0      +320.4      +109.4      +320.2      +102.1      +320.1
===============================  ==========  ==========  ==========  ==========  ==========  ==========

The crossing hold slacks at FF are at or above the spare revision's, so
the crossing window of the 1.0 GHz revision (40.5 ps with ``clk`` late,
59.6 ps with ``axil_clk`` late) holds for the metal revision. The setup
from ``axil_clk`` to ``clk`` at SS falls to +102.1 ps through the HEIGHT
logic and stays above both limits.

4. Proofs
=========

==========================================  ======  =================
Proof                                       Time    Result
==========================================  ======  =================
revision 2 synthesis against its RTL        37 s    EQUIVALENT
routed metal netlist against the synthesis  72 s    EQUIVALENT
unpatched spare netlist (control)           77 s    NOT-EQUIVALENT
==========================================  ======  =================

5. Picture
==========

``m02_zoom.png`` frames the cells of the eight new nets, from cluster
``pass0n`` at the bottom to the register file and input stage above, and
shows the 22 changed nets highlighted on M1 to M3 over the cells, with
every other net hidden. The eight spares of ``pass0n`` are the yellow
cells at the bottom.

6. Not checked
==============

The DRC deck of the sign-off draws its own windows, so the rewired area
is judged there only where a drawn window falls on it. The router's rule
check of the finish stage covers the whole spliced layout. The scratch
session's own violation count is not a figure of the layout, because the
session holds gaps and open parents that the layout does not have, and
it is not judged.

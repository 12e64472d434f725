.. ===========================================================================
.. m01.rst: register revision 2 on the metal layers
.. ===========================================================================

====================================================
Run m01: Register Revision 2 on the Metal Layers
====================================================

The change request of the ISP's firmware (register revision 2) was made on
the spare revision of run p01 by rewiring eight of its spares, with no cell
added, removed, moved or resized. It was built by ``make metal`` at 8
threads on commit 088ef76, and judged whole in run s13. The released RTL,
testbench and model are untouched: the patches in ``eco/rev2`` change a
copy under ``build/rev2``, whose bench runs pass 20 of 20 in both
simulators and whose source-only sign-off checks pass (lock, design,
bench, coverage, mutants).

1. Patch
========

The patched RTL was synthesized by the base's own script (85,793 cells
against 86,051, the difference being synthesis's reaction to a small
edit). The patch itself is not taken from that netlist. The nets to tap
were found in the routed spare netlist by random simulation and then proved
over their whole support, and the change was mapped onto the nearest
cluster, ``pass0n``, which lies between the register file and the input
stage. The gates are listed in section 16.1 of the specification. The
patch takes eight spares (two NAND2, one each of AND2, XNOR2, OAI21, OR2,
NOR2 and an inverter) and 36 pin moves, within 5.8 to 22.1 um of the pins
that each spare connects.

.. code-block:: text

   Patch: 36 pins moved, 22 nets changed
   Held 110661 nets as special wiring, routing 22 nets
   [INFO DRT-0199]   Number of violations = 0.
   22 nets spliced, 0 vias added

2. Proof
========

The proof has two links, each run by the project's equivalence checker
with the flow's job. The revision 2 synthesized netlist is proved equal to
the revision 2 RTL, and the routed metal netlist equal to that netlist.
The same job on the unpatched spare netlist must find a difference, and
does, first at ``s_axil_rdata[8]``.

==========================================  ======  =================
Proof                                       Time    Result
==========================================  ======  =================
revision 2 synthesis against its RTL        63 s    EQUIVALENT
routed metal netlist against the synthesis  112 s   EQUIVALENT
unpatched spare netlist (control)           64 s    NOT-EQUIVALENT
==========================================  ======  =================

3. Timing
=========

The worst paths through the patch's new nets, timed on the extracted
layout (``build/metal/reports/changed_paths.txt``), follow. The 1 GHz
paths from HEIGHT through the new gates into the input stage's shadows
keep 109.3 ps of setup at SS, and the least hold is 59.5 ps at FF.

============================  ===============  ===============  ==============================
Net                           Setup SS / FF    Hold SS / FF     Worst endpoint
============================  ===============  ===============  ==============================
``eco_rev2_height_ok``        +109.3 / +536.3  +207.6 / +78.4   ``u_input.black_g[7]``
``eco_rev2_height_15_n``      +109.3 / +536.3  +221.7 / +85.7   ``u_input.black_g[7]``
``eco_rev2_height_13_14``     +220.2 / +590.2  +207.6 / +78.4   ``u_input.black_g[7]``
``eco_rev2_rdata8``           +515.1 / +746.1  +122.9 / +59.5   ``u_regfile.rdata_q[8]``
``eco_rev2_rdata9``           +485.0 / +738.3  +149.4 / +74.9   ``u_regfile.rdata_q[9]``
``eco_rev2_stripes_reset``    +109.4 / +544.0  +188.9 / +99.2   ``u_regfile.stripes_q[7]``
``eco_rev2_stripes_count0``   +109.4 / +544.0  +184.3 / +89.4   ``u_regfile.stripes_q[7]``
``eco_rev2_stripes_reset_n``  +414.0 / +707.2  +268.2 / +132.4  ``u_regfile.stripes_q[1]``
============================  ===============  ===============  ==============================

The flow's final timing of the whole layout is that of the spare revision:
setup +43.9 ps at SS, hold +9.1 ps at FF, 0 failing endpoints. The worst
crossing slacks from the hand-off views (``make crossing-slacks``) of the
two revisions follow, in ps.

===============================  ==========  ==========  ==========  ==========
Worst slack (ps)                 Spare SS    Spare FF    Metal SS    Metal FF
===============================  ==========  ==========  ==========  ==========
hold, ``axil_clk`` to ``clk``    +143.0      +50.6       +143.8      +50.9
setup, ``clk`` to ``axil_clk``   +341.7      +402.0      +341.6      +402.0
hold, ``clk`` to ``axil_clk``    +73.3       +59.6       +73.3       +59.5
setup, ``axil_clk`` to ``clk``   +137.0      +320.4      +109.4      +320.2
===============================  ==========  ==========  ==========  ==========

Only the setup from ``axil_clk`` to ``clk`` at SS moves, by the HEIGHT
paths through the new gates, and it stays above the other limits. The
crossing window of the 1.0 GHz revision in the integration notes holds
for the metal revision within 0.1 ps.

4. Masks
========

``scripts/mask_diff.py`` compares the routed layouts of the spare and
metal revisions (``build/metal/reports/masks.txt``).

.. code-block:: text

   mask  state    changed      examples
   base  same          0 cells
   M1    differs      22 nets  _0065_, _0066_, _0067_, ...
   V3    differs       9 nets  _0065_, _0066_, _0067_, ...
   M4    differs       9 nets  _0065_, _0066_, _0067_, ...
   V4    differs       5 nets  net2272, net947, net948, ...
   M5    differs       5 nets  net2272, net947, net948, ...
   V5    same          0 nets
   differing masks: M1 V1 M2 V2 M3 V3 M4 V4 M5

All new wiring lies on M1 to M3. The router routes a changed net whole, so
nine existing nets lose the wires that they had on M4, five of them also
those on M5, and those four masks change by removal alone. Six of the
nine only gained a pin (three HEIGHT bits, the ID read, the STATUS write
and the bit 8 write term), and three lost pins (the reset copies at the
STRIPES logic).

A second patch was built to keep those four masks (``scripts/metal_patch.py
--low-nets``). It taps and moves pins only on nets wired on M1 to M3,
recovering HEIGHT[14] and HEIGHT[15] from the input stage's decrement
chain, the ID read from the read address and accept nets, and the STRIPES
clear at each counter bit instead of at the reset copies. It was proved
equal to the revision 2 synthesis and routed clean on M2 and M3 with 23
spares, 82 pin moves and 57 nets. Only cluster ``pass0n`` lies within
40 um of the logic, so 11 of its gates stand 62 to 133 um away, and the
layout failed as follows.

==========================  ==================  ==================
Figure                      Eight-gate patch    Low-net patch
==========================  ==================  ==================
spares, pin moves, nets     8, 36, 22           23, 82, 57
changed masks               9 (M1 to M5)        5 (M1 to M3)
setup WNS at SS             +43.9 ps            -1,153.7 ps
failing endpoints           0                   137
slew and load violations    0                   44
==========================  ==================  ==================

Its worst path runs from ``s_axil_wstrb[1]`` through spares of clusters
``b305``, ``pass0n`` and ``b307`` into ``stripes_q[7]``, with a NOR2xp33
driving about 100 um of M2 and M3 in 367 ps. Buffering those wires would
take spares that the plan does not hold near the register file, so the
eight-gate patch was kept and ``metal/patch.tsv`` is the generator's
default output.

5. Picture
==========

``m01_routed.png`` shows the routed metal revision. The patch's wires are
a few tens of microns long, next to cluster ``pass0n``, and do not show
at this scale.

6. Not checked
==============

The mask count was not brought below nine, for the reason above. The low-net
patch was timed only by the flow's final timing of its layout (in
``build/metal_low``), not by the sign-off. The DRC deck of the sign-off
draws its own windows, so the rewired area around cluster ``pass0n`` is
judged only where a drawn window falls on it.

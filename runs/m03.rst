.. ===========================================================================
.. m03.rst: metal change generated again on the repaired RTL's spare revision
.. ===========================================================================

==============================================================
Run m03: Metal Change on the Repaired RTL's Spare Revision
==============================================================

The spare revision was laid out again on the repaired input stage (run
r04), so the patch of register revision 2 and its rip-up window, which
name nets and spares of the old layout, no longer apply. They stay in
``metal/release_1_5/`` and run at commit c369eea. ``scripts/metal_patch.py``
found the same functions on the new netlist, each proved over its whole
support, and wrote the patch again (commits 941fac2 and 3785665).

Timing of the patch
===================

With the old gate order the HEIGHT limit entered the check of HEIGHT at
least 4 through a NAND2 and a NOR2xp33, at the start of the acceptance path,
which crosses from ``axil_clk`` in one ``clk`` period. The finish stage read
-28.7 ps at SS on ``u_regfile.height_q[8]`` to ``u_input.black_r[4]``. The
limit is now formed from HEIGHT[15:13] alone and meets the check in one
AND2, and the HEIGHT gates are planned first, so they take cluster pass0n's
spares. RDATA[8] then takes the cluster's AO22, with its second pair left
on the tie net.

================================================  ==============
Patch                                             Setup at SS
================================================  ==============
NAND2 and NOR2 on the check (old order)           -28.7 ps
AND2 last, planned after the register gates       -104.7 ps
(the AND2 70 um away, in cluster b305)
AND2 last, HEIGHT gates planned first             +10.3 ps
================================================  ==============

The generator's own check of the patched netlist then failed on RDATA[8]:
its topological sort counted a net once among a cell's inputs but once per
pin among the net's loads, so the AO22, with two pins on the tie net, was
ranked ahead of its driver. The sort now waits once for such a net, a
tie-low net counts as the constant 0, and all six checks pass.

Routing
=======

The finish stage found two M2 end-of-line violations between
``eco_rev2_stripes_reset_n`` and ``u_regfile._0487_`` at (128.56, 243.15)
um. The new net reached pin C of ``u_regfile._1018_`` on the M2 track of
``_0487_``'s VIA12, 26 nm from its line end. C's only clean access is the
track below, whose only clean way to M3 is a VIA23 at x = 128.637 um, and
that spot held a dead end of ``_0833_`` on M3 left from its own old
connection to C, which the patch moves away. A rip-up window of 0.04 um
there removes it (``metal/windows.tsv``). The prune step had kept every low
shape that touches a V3 from a window; it now takes every low shape inside
a window and never V3 and up. The branch session's other ten markers lie
at the ends of the gaps cut under join pins, as in run m02, and none is left
after the splice.

.. code-block:: text

   net                           pins  lost gained  shapes  removed  removed um  stub um  parts
   _0833_                          20     3      1     172       12        0.38     0.00      2
   spare_pass0n_tie                25    17      0     126       37        1.66     0.00      1
   u_regfile._0070_                23     3      0     142       15        3.11     0.00      1

Results
=======

``make metal`` exits 0. The figures below are the finish stage's and the
mask comparison's.

==================================  ======================================
Figure                              Metal revision
==================================  ======================================
setup at SS, 1.0 GHz                +7.3 ps, on the patch's acceptance path
hold at FF                          +10.1 ps
router violations after the splice  0
masks changed                       M1, V1, M2, V2, M3 (23 nets)
masks the same                      V3 to M9
spares used                         9 of 972, all in cluster pass0n
equivalence                         revision 2 synthesis equal to its RTL,
                                    the patched layout equal to it
==================================  ======================================

The patch's path is the revision's worst, 46.7 ps below the spare
revision's +54.0 ps. The sign-off of this layout is run s29.

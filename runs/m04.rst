.. ===========================================================================
.. m04.rst: metal revision with one timing edit on the HEIGHT acceptance path
.. ===========================================================================

======================================================================
Run m04: Metal Revision with a Timing Edit on the Acceptance Path
======================================================================

``make metal views-metal THREADS=8`` made the metal revision again from
the spare revision of run r04, at commits 5168bb9 and 83cf4a2, and
``make own-checks`` with the metal revision's settings judged the kept
layout.

Cause
=====

Register revision 2 puts the HEIGHT limit on the stream's acceptance
path, which crosses from ``axil_clk`` to ``clk`` in one ``clk`` period:
``u_regfile.height_q[8]`` to the input stage's black level registers.
With the spare AND2 that joins the limit to the size check, the setup
slack of that path at SS was +7.4 ps in the hand-off views of run m03
(+55.0 ps in the 1.0 GHz revision), so a chip could let ``axil_clk``
arrive only 7.4 ps after ``clk`` (integration notes, section 1.1). The
path of run m03, read with ``report_checks`` from the views at SS, runs
through ``hold20940`` (59.1 ps), the NAND4 and OR5 of the size check, the
AND2 (34.6 ps), the OA211 ``u_input._0834_``, the hold buffers
``hold21040`` and ``hold20919`` (28.7 and 63.3 ps), the NAND3
``u_input._0844_`` and six hold buffers at the endpoint (177 ps). The
hold buffers were put there by the 1.0 GHz revision's round for the hold
of the crossings with ``clk`` late.

``hold20919`` drives two loads: the NAND3 on the setup path and the NOR3
``u_input._1464_`` towards ``event_err_size``. At FF the hold through the
NAND3's pin A meets 76.7 ps (to ``line_open``) and that through the NOR3
74.2 ps; ``hold20919`` delays the NAND3's pin by 26.5 ps at FF.

Change
======

``scripts/metal_patch.py`` now appends two kinds of timing edit to the
functional ones, and checks each.

- A bypass moves one load from the output of a one-input cell that passes
  its input to that cell's input (``BYPASSES``). The one bypass moves
  ``u_input._0844_/A`` from ``net18487`` (the output of ``hold20919``) to
  ``net18608`` (its input), so the NOR3 keeps the buffer. ``net18608`` is
  wired by 0.13 um of M3 and two M2 stubs, too short for the router to
  join a new pin to, so a rip-up window in ``metal/windows.tsv`` clears it
  and the router wires it whole.
- A hold delay puts a chain of spare gates in front of one load, each gate
  with all its inputs on the net before it (``DELAYS``). Without
  ``hold20919`` the path from ``u_regfile.width_q[11]`` through the NAND3's
  pin A and the AOI21 ``u_input._1469_`` to ``line_open`` met hold by only
  +51.0 ps at FF. A NAND2 and a NOR2 of cluster pass0n (3.8 and 4.7 um from
  their pins) now stand between the AOI21, whose one load is
  ``line_open``, and that register's D.

The 38 functional edits are unchanged. Three layouts were made in this
run, each with ``make metal views-metal`` and the crossing slacks of its
views (``make crossing-slacks CROSSING_FLOW=build/metal``); the last is
kept, at commit 83cf4a2.

==============================================  ==========  ==========  ==========  ==========
Figure                                          Run m03     bypass      pair at     pair at
                                                                        AOI21 A1    line_open D
==============================================  ==========  ==========  ==========  ==========
edits of the patch                              38          39          46          46
nets routed again on M1 to M3                   23          25          not read    28
flow's setup WNS at SS                          +7.3 ps     +54.0 ps    +50.6 ps    +54.0 ps
acceptance path (``eco_rev2_height_ok``), SS    +7.3 ps     +68.8 ps    +50.6 ps    +69.8 ps
flow's hold WNS at FF                           +10.1 ps    +10.1 ps    +10.1 ps    +10.1 ps
views: setup, ``axil_clk`` to ``clk``, SS       +7.4 ps     +69.0 ps    +50.6 ps    +69.8 ps
views: hold, ``axil_clk`` to ``clk``, FF        +67.7 ps    +51.0 ps    +67.7 ps    +67.4 ps
views: hold, ``clk`` to ``axil_clk``, FF        +60.7 ps    +60.7 ps    +60.6 ps    +60.6 ps
equivalence of the patch                        EQUIVALENT  EQUIVALENT  EQUIVALENT  EQUIVALENT
==============================================  ==========  ==========  ==========  ==========

The views of run m03 were read again from the build of run s30, which
holds that layout. The pair in front of the AOI21's pin A1 loaded the
NAND3's output, which the acceptance path shares, and took 18.2 ps of its
setup, so it was moved to ``line_open``'s D. In the kept layout the masks
M1 to M3 and V1 to V2 differ from the spare revision on 28 nets, and V3 to
M9 are unchanged. From the views the metal revision's crossing window is
``clk`` late at most 67.4 ps and ``axil_clk`` late at most 60.6 ps, where
the metal revision of run m03 allowed 67.7 and 7.4 ps. The sign-off's
figures of this layout are those of run s31.

.. code-block:: text

   slow setup axil_clk clk 69.8
   fast hold axil_clk clk 67.4
   fast hold clk axil_clk 60.6
   timing edit: u_input._0844_/A from hold20919/Y (net18487) to hold20919/A (net18608)
   gate eco_rev2_hold_line_open_DFFE_PP_D_0: nand2 on spare_pass0n_nand21, 3.77 um
   gate eco_rev2_hold_line_open_DFFE_PP_D_1: nor2 on spare_pass0n_nor21, 4.67 um

``runs/m04_zoom.png`` shows the changed nets on M1 to M3 around cluster
pass0n, as ``m03_zoom.png`` does for run m03.

.. ===========================================================================
.. d02.rst: the four-pass top, floorplan to routed layout
.. ===========================================================================

=======================================================
Run d02: Four-Pass Top, Floorplan to Routed Layout
=======================================================

The top ``rmsc_p4`` was laid out by ``make p4-top`` at 8 threads on the
pass's views of run d01, from commit 75b31c5 to commit e70c57f. Each
attempt was judged at the stage where it failed, and every fix below went
into the next attempt. The final layout routed with no router violation
and no overflow.

Grid
====

The first floorplan placed the passes at x = 56.864 um, 0.8 um off the
top's straps, because the top's strap place was taken as an edge and the
pass's as read from its abstract. The grid builder centres a strap on its
offset, so both are now taken as centres, and pass 0 stands at
x = 56.064 um. The grid check still found every pass cut off:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with 0 cell and 4 block pins.
     The largest: (56.064, 12.960) - (144.192, 306.720) um, 0 cell and 1 block pins (first g_pass\[0\].u_pass/VDD)

The grid builder stops the core straps at the passes. A macro grid over
the passes, meant to carry the straps across, held no shape (PDN-0232). The
top now draws its straps and M9 supply pins over each pass's straps by
script, at their full length, 72 boxes in all (``p4/top_pdn.tcl``).

Two more parts of the grid were cut off: row pieces 1.4 um wide at the
core's west edge and beside pass 0, west and east of the raw macros'
keep-outs, where no strap runs (1,288 cells in 324 parts, tap cells and
end caps). The raw pairs now span the west end from the core's edge to
pass 0's keep-out, with their channel taking the remaining width
(16.44 um).

Timing model of the passes
==========================

The layout tool stopped at the floorplan's constraint check:

.. code-block:: text

   [ERROR STA-3792] a model cannot know that these pins switch as one: g_pass\[1\].u_pass/in_valid, g_pass\[1\].u_pass/scan_in[15], ...

Pass 0's output register of ``out_valid`` is also the last flop of its
chain 15, so it drives ``in_valid`` and ``scan_in[15]`` of pass 1 through
two port buffers. The top's stages time inputs one by one, as the sign-off
does (tools/README.rst).

Clock tree and the done event
=============================

The tree builder took the passes as sinks with the insertion delay of their
views. A first balance step added one delay buffer at every pass pin
whatever the pass's offset, which left the passes 6 to 11 ps late at SS.
A pass now gets a buffer only where it is early by half a buffer's delay
or more (16 ps). After the tree the passes' registers lie within 8.4 ps of the
top's mean arrival at every corner.

After an RTL change the clock tree stage stopped on one slew violation at
a buffer that placement had put by the register file. The net carried the
output stage's done event to the status unit across the die, and its
estimated wire ran over the passes at the north edge, where no row is. The
status unit is fenced into the south channel's west end, where the event
is routed.

Core reset
==========

The routed top failed its final timing by 85 ps, and later by 93 ps, on
paths from ``rst_n`` to the passes' reset pins under its one-period bound.
Synthesis had built the test bypass of the reset synchronizer as one gate
with a consensus term:

.. code-block:: text

   AOI222xp33_ASAP7_75t_L _1328_ (.A1(test_mode), .A2(rst_n), .B1(_1104_),
       .B2(_0625_), .C1(rst_n), .C2(_0625_))

With ``test_mode`` held low the third term keeps ``rst_n`` live, and the
sign-off's crossing check failed on it as well (the first top run of the
sign-off, below). Written as gates or given the synchronized reset alone, the same
gate came back. With the gated pin as a kept wire the pin enters one
NOR2 with ``test_mode`` and the synchronizer's first flop, and the paths
are cut (specification, section 17.2).

Chains and equivalence
======================

The first top run of the sign-off failed six checks: ``design``,
``crossings``, ``equiv`` and ``rtl`` on the chains, the reset and the
design file, ``levels`` because the pass's run was older than the RTL
change, and ``record``, which had no row yet.

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail macros: 1 macros of the RTL are missing from "macros": rmsc_p4_pass
   FAIL  crossings    3 of 4 items passed
           fail reset/rst_n: rst_n reaches g_pass[0].u_pass.reset, which is no flip-flop, ...
   FAIL  equiv        5 of 6 items passed
           fail macros: 16 of 1020 macro inputs differ from the synthesised netlist: g_pass[0].u_pass/scan_in[0], ...

The chains had run from ``scan_in`` through the top's flops into pass 0.
They now run through the passes first, as the RTL joins them, and end on
the top's flops, so pass 0's chain inputs keep their RTL drivers, and the
pass is listed among ``design_p4.json``'s macros. The next run passed all
of these and failed ``structure``, and was stopped before its DRC and
mutants: the stitch had left 16 buffers between pass 3's chain outputs and
the port buffers with open inputs. The stitch now removes them.

Results
=======

The top's own figures before sign-off are listed below, from the layout
tool's final timing on extracted parasitics.

==============================  ==================
Figure                          Final layout
==============================  ==================
die                             430.704 x 308.880 um
setup WNS at SS, func           +12.4 ps
hold WNS at FF, func            +14.2 ps
hold WNS at FF, shift           +14.2 ps
cells of the top                10,502
SLVT share of the top           2.75%
clk insertion at SS             355.4 ps (mean)
passes against that mean        -4.2 to +5.8 ps at SS
global route overflow           0
==============================  ==================

The worst setup path at SS runs from ``rst_n`` to the synchronizer's first
flop, under the one-period bound that counts the pin's input delay from
the mean clock arrival. It is the base's constraint, and the top's deeper
tree, balanced to the passes' insertion delay, leaves it 12.4 ps.

Not checked
===========

The top's floorplan was not tried with a wider south channel or the raw
pairs elsewhere, since the first placement met timing and routed.

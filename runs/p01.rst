.. ===========================================================================
.. p01.rst: spare cells in the routed 1.0 GHz revision
.. ===========================================================================

===================================================
Run p01: Spare Cells in the Routed 1.0 GHz Revision
===================================================

The spare revision takes the routed, signed-off 1.0 GHz revision and adds
972 spare cells in 54 clusters on sites where fill and decap stood, by the
rule of section 15 of the specification. It was built by ``make spare`` at
8 threads on commit cd55aa1, from the plan to the GDS, and judged whole in
run s12. No logic, tap or clock cell moved and no wire of another net
changed, so the revision times exactly as the 1.0 GHz revision does.

1. Plan and tie routes
======================

The plan takes the fill runs nearest each grid point. The tie nets are
then routed in a session in which every other signal net is held as
special wiring, and only their wiring is spliced into the layout. The
first four plans each ended in the router, at a place where the held
wiring left a spare no way in, and each fix went into the rule of the
plan, not into the router's settings.

=======  ====================================================  ==================================================
Plan     Router's end                                          Fix in the plan
=======  ====================================================  ==================================================
1        4 pins with no access point (DRT-0073), under M2      skip sites with an M1 wire or V1 cut within one
         wires and V1 cuts of other nets                       site, or M2 wires over most of the tracks
2        2 pins with no access point, partly covered by M2     count M2 wires over any part of the cell and V2
         wires and V2 landings                                 landings, not only wires across its width
3        21 violations: shorts between held M2 wires and the   keep every M2 wire off the scan flop, which draws
         scan flop's own M2, and tie wires shut in             on M2 itself; route the ties on M2 to M4
4        3 end-of-line violations on M4 at cluster ``b208``,   skip sites with more than 12 M3 and M4 wires a
         in the densest wiring of pass 1, also with M5 open    micron over them
         and with the tie cell placed first
5        0 violations on M2 to M4, and again on M2 and M3      none
=======  ====================================================  ==================================================

The tie nets of plan 5 route clean on M2 and M3 alone, which the revision
keeps, so that a metal change that frees spare inputs need not touch a
mask above M3 for the ties. The insertion step reports the counts below.

.. code-block:: text

   Spares: 1026 cells with ties, 2214 inputs tied, 744 fill cells removed
   [INFO DPL-0001] Placed 1489 filler instances.
   Held 110621 nets as special wiring, routing 54 nets
   [INFO DRT-0199]   Number of violations = 0.
   54 nets spliced, 0 vias added

2. Timing and crossing window
=============================

The flow's final timing of the spare revision equals that of the 1.0 GHz
revision at every corner, because no cell on a timed path and no wire of
one changed.

==========================  ==================  ==================
Figure                      1.0 GHz revision    Spare revision
==========================  ==================  ==================
setup WNS at SS / TT / FF   +43.9 / +239.3 /    +43.9 / +239.3 /
                            +295.0 ps           +295.0 ps
hold WNS at SS / TT / FF    +25.4 / +16.4 /     +25.4 / +16.4 /
                            +9.1 ps             +9.1 ps
failing endpoints           0                   0
cells counted by the flow   97,074              97,992
SLVT share (flow's count)   17.66%              17.50%
==========================  ==================  ==================

The flow counts neither tie cells nor fill, so its cell count rises by the
918 spares other than the tie-high cells. The worst crossing slacks from
the hand-off views (``make crossing-slacks``) of the two revisions follow,
in ps.

===============================  ==========  ==========  ==========  ==========
Worst slack (ps)                 1.0 GHz SS  1.0 GHz FF  Spare SS    Spare FF
===============================  ==========  ==========  ==========  ==========
hold, ``axil_clk`` to ``clk``    +143.0      +50.6       +143.0      +50.6
setup, ``clk`` to ``axil_clk``   +341.7      +402.0      +341.7      +402.0
hold, ``clk`` to ``axil_clk``    +73.3       +59.6       +73.3       +59.6
setup, ``axil_clk`` to ``clk``   +137.0      +320.4      +137.0      +320.4
===============================  ==========  ==========  ==========  ==========

The window is therefore unchanged, and the limits of the integration notes
for the 1.0 GHz revision hold for the spare revision.

3. Picture
==========

``p01_spares.png`` marks the spares in their clusters over the die, and
``p01_routed.png`` shows the routed layout.

4. Not checked
==============

The plan's access rule was tuned on this layout. It is not known whether
it leaves every pin of a spare reachable once a change frees it, because
the router only proves that for the pins that it routes.

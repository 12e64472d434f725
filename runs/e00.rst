.. ===========================================================================
.. e00.rst: the routed base timed by sign-off at 1.0 GHz
.. ===========================================================================

===============================================
Run e00: Routed Base Timed by Sign-off at 1 GHz
===============================================

Before the first ECO round, the routed base of run r03 was given to the
sign-off's timing checks under the 1.0 GHz revision's configuration, with
clk at 1,000 ps and axil_clk at 2,000 ps and every other constraint as in
the base. The checks run were slack, electrical, clocks, sdc, constrained,
exceptions, corners, parasitics and frozen, on commit 7ecff25 with the
first form of ``signoff/rmsc_eco.toml``.

Every timing check passed. No endpoint fails setup or hold in either mode
at any corner.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

The worst functional-mode slacks at each corner are listed below.

=======================  ==========  ==========  ==========
Figure, func mode        SS          TT          FF
=======================  ==========  ==========  ==========
setup slack (ps)         +54.6       +246.5      +309.2
hold slack (ps)          +24.9       +15.5       +5.2
=======================  ==========  ==========  ==========

The worst setup path is the one of run r03, from the exponent of a
reciprocal to the normalizing product in pass 0, channel 1. The worst hold
path at FF runs from the register file's HEIGHT field on ``axil_clk`` to
the input stage's last-row register on ``clk``. Clock skew was 25.0 ps,
port skew 15.7 ps and clock slew 34.0 ps.

The frozen check did not run, because its start and the layout judged were
the same layout. The touched share of a revision that changes nothing
therefore cannot be judged by that check.

The flow's own timing of the same layout at 1,000 ps read setup +43.9 ps
at SS and hold +9.8 ps at FF. On the crossings from ``axil_clk`` to ``clk``
it read hold +14.8 ps at FF against the sign-off's +5.2 ps.

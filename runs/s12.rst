.. ===========================================================================
.. s12.rst: whole recorded sign-off of the spare revision
.. ===========================================================================

===================================================
Run s12: Whole Sign-off of the Spare Revision, Pass
===================================================

The spare revision's layout of run p01 was judged in one whole run,
``signoff run signoff/rmsc_spare.toml --record``, on commit cd55aa1. It
took 46 minutes and ended in SIGNOFF PASS with 29 checks, and it wrote the
revision's 18 figures to ``runs/signoff.csv``. The frozen table starts from
the routed 1.0 GHz revision and keeps its logic, clock tree, placement,
ports, pins, pin order and outline, with the spares, their tie cells and
tie nets (``spare_*``) as the only exception.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 591 s
   PASS  slack        36 of 36 items passed, 756 s
   PASS  frozen       8 of 8 items passed, 932 s
           note: logic: frozen.except allows 54 changes
           note: clock_tree: frozen.except allows 54 changes
   PASS  ir           2 of 2 items passed, 1986 s
   PASS  routing      6 of 6 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 2775 s
           note: the deck ran on 219 of the die's 1092 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=13373 wire_length_um=7.7101e+05 power_mw=126.13 period_ns=1 setup_slack_ns=0.054604 hold_slack_ns=0.007485 ... touched_share=0.0099037
   SIGNOFF PASS rmsc_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 54 changes that the frozen check allows under ``logic`` and
``clock_tree`` are the spare flops, which count as new registers with
clock pins, although those pins are tied off. The main figures against
those of the 1.0 GHz revision's sign-off (run s05) follow.

======================================  ======================  ======================
Figure                                  1.0 GHz revision (s05)  Spare revision (s12)
======================================  ======================  ======================
setup WNS at SS, func                   +54.6 ps                +54.6 ps
hold WNS at FF, func                    +7.5 ps                 +7.5 ps
placed cells                            97,119                  98,145
cells added, removed, resized, moved    from the base           972, 0, 0, 0
nets rerouted                           from the base           54
cell area                               13,279.1 um2            13,372.8 um2
power at the workload, SS               126.1 mW (s05p)         126.1 mW
IR drop, worst rail                     2.20% (s05p)            2.20%
router violations                       0                       0
======================================  ======================  ======================

The sign-off counts the 972 spares as added cells, while the placed cells
grow by 1,026 with the 54 tie cells. The touched share, recorded without a
bound, is 0.99% of the placed cells.

Not checked
===========

The DRC deck ran on 219 of the die's 1,092 windows, so most clusters were
not drawn through the deck. Their cells stand on legal sites, which the
placement check confirms for all of them, and their tie wires were
routed with no violation.

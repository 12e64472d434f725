.. ===========================================================================
.. s10.rst: whole recorded sign-off of the compact derivative
.. ===========================================================================

=======================================================
Run s10: Whole Sign-off of the Compact Derivative, Pass
=======================================================

The derivative's routed layout of attempt 1 (run c01) was judged in one
whole run, ``signoff run signoff/rmsc_compact.toml --record``, on commit
6920e04. It took 31 minutes and ended in SIGNOFF PASS with 28 checks, and
it wrote the derivative's 17 figures to ``runs/signoff.csv``. The
configuration has no frozen table, so the frozen check is not applicable.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 96 s
   PASS  slack        36 of 36 items passed, 596 s
   PASS  power        4 of 4 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1595 s
   PASS  routing      6 of 6 items passed, 1640 s
   PASS  drc          3 of 3 items passed, 1828 s
           note: the deck ran on 164 of the die's 816 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=78625 core_area_um2=76187 cell_area_um2=13156 ... power_mw=125.73 period_ns=1 setup_slack_ns=0.063355 hold_slack_ns=0.008167 ...
   SIGNOFF PASS rmsc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the derivative against those of the 1.0 GHz revision,
which has the same clock on the base's outline, follow.

======================================  ======================  ======================
Figure                                  1.0 GHz revision (s05)  Compact (s10)
======================================  ======================  ======================
die                                     104,878 um2             78,625 um2
die width x height                      382.32 x 274.32 um      330.912 x 237.600 um
utilization (cells and macros)          51.7%                   68.9%
setup WNS at SS, func                   +54.6 ps                +63.4 ps
setup WNS at TT / FF, func              +246.9 / +309.0 ps      +256.9 / +321.7 ps
hold WNS at SS / TT / FF, func (ps)     +24.9 / +15.5 / +7.5    +24.3 / +15.0 / +8.2
failing endpoints                       0                       0
power at the workload, SS               126.1 mW (s05p)         125.7 mW
of which macros                         101.3 mW                101.4 mW
IR drop, ``VDD`` / ``VSS``              2.20% / 2.08% (s05p)    1.69% / 1.79%
wire length                             not recorded here       725,325 um
placed cells                            97,119                  97,734
DRC and router markers                  0 / 0                   0 / 0
======================================  ======================  ======================

The sign-off's IR maps of the derivative, split by ``scripts/ir_map.py``
between the band and the rows beside the macros, follow. The worst drop
of both nets is now at macro supply pins in the north row, and the band
stays near the base's 3.79 mV although its cells are packed about 1.6
times as densely.

=========  ==========  ==============  ==============  ==============
Net        Rows        Pins            Worst (mV)      0.1% (mV)
=========  ==========  ==============  ==============  ==============
``VDD``    band        160,736         4.08            2.83
``VDD``    beside      72,013          10.68           5.33
``VSS``    band        160,419         3.69            2.86
``VSS``    beside      72,330          11.26           7.94
=========  ==========  ==============  ==============  ==============

The rtl check rests on 20,000 random cycles for 2,049 of its 48,603
compare points, all of them bits of the normalizing products, as in the
base. The equiv check proves the final netlist equal to the synthesized
one. DRC was run on 164 of the die's 816 windows of 10 um that the
sign-off draws. The macros are black boxes in DRC and LVS, and their
timing and power views are typical only, so the figures that rest on
them are estimates.

.. ===========================================================================
.. s16.rst: recorded sign-off of the metal revision in five masks
.. ===========================================================================

=========================================================
Run s16: Sign-off of the Metal Revision in Five Masks
=========================================================

The metal revision's layout of run m02 was judged in one whole run,
``signoff run signoff/rmsc_metal.toml --record``, on the layout and
scripts of commit c04d3ea, at 8 threads. It took 45 minutes and ended in
SIGNOFF PASS with 29 checks, and it wrote the revision's 17 figures to
``runs/signoff.csv``, where only the wire length changed. The frozen table
starts from the spare revision and keeps its base layers, clock tree,
ports, pins, pin order and outline, and now the twelve masks V3 to V8 and
M4 to M9, so the frozen check has 18 items against 14 in run s13.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 135 s
   PASS  mutants      2 of 2 items passed, 425 s
   PASS  equiv        6 of 6 items passed, 465 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  crossings    4 of 4 items passed, 548 s
   PASS  frozen       18 of 18 items passed, 680 s
   PASS  lvs          7 of 7 items passed, 978 s
   PASS  routing      6 of 6 items passed, 1545 s
   PASS  ir           2 of 2 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 2094 s
           note: the deck ran on 219 of the die's 1092 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=85793 ... cell_area_um2=13373 wire_length_um=7.7132e+05 power_mw=126.13 period_ns=1 setup_slack_ns=0.054604 hold_slack_ns=0.007485 ...
   SIGNOFF PASS rmsc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures against those of run s13, the sign-off of the nine-mask
layout of run m01, follow.

======================================  ======================  ======================
Figure                                  Nine masks (s13)        Five masks (s16)
======================================  ======================  ======================
masks held by the frozen check          V5 to V8, M6 to M9      V3 to V8, M4 to M9
setup WNS at SS, func                   +54.6 ps                +54.6 ps
hold WNS at FF, func                    +7.5 ps                 +7.5 ps
cells added, removed, resized, moved    0, 0, 0, 0              0, 0, 0, 0
wire length                             771,314 um              771,321 um
power at the workload, SS               126.1 mW                126.1 mW
IR drop, worst rail                     2.20%, 13.9 mV          2.20%, 13.9 mV (VDD)
======================================  ======================  ======================

The worst setup and hold paths of the block are not on the patch, whose
own paths are listed in run m02.

Not checked
===========

The DRC deck ran on 219 of the die's 1,092 windows, so the rewired area
around cluster ``pass0n`` was judged only where a drawn window falls on
it. The spliced layout was also checked whole by the router's own rule
check in the finish stage, which found no violation.

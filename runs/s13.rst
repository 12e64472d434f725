.. ===========================================================================
.. s13.rst: whole recorded sign-off of the metal revision
.. ===========================================================================

===================================================
Run s13: Whole Sign-off of the Metal Revision, Pass
===================================================

The metal revision's layout of run m01 was judged in one whole run,
``signoff run signoff/rmsc_metal.toml --record``, on commit 088ef76. It
took 51 minutes and ended in SIGNOFF PASS with 29 checks, and it wrote the
revision's 17 figures to ``runs/signoff.csv``. The configuration names the
second design file, so the bench, coverage, mutant, rtl and gate-level
checks ran on the patched copy of the RTL and testbench, and
``files.synth`` is the synthesized netlist of that RTL. The frozen table
starts from the spare revision and keeps its base layers, clock tree,
ports, pins, pin order and outline, and the masks V5 to V8 and M6 to M9.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 475 s
   PASS  equiv        6 of 6 items passed, 522 s
   PASS  slack        36 of 36 items passed, 559 s
   PASS  frozen       14 of 14 items passed, 785 s
   PASS  rtl          7 of 7 items passed, 1731 s
   PASS  ir           2 of 2 items passed, 2266 s
   PASS  drc          3 of 3 items passed, 3039 s
           note: the deck ran on 219 of the die's 1092 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=85793 ... cell_area_um2=13373 wire_length_um=7.7131e+05 power_mw=126.13 period_ns=1 setup_slack_ns=0.054604 hold_slack_ns=0.007485 ...
   SIGNOFF PASS rmsc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures against those of the spare revision's sign-off follow.

======================================  ======================  ======================
Figure                                  Spare revision (s12)    Metal revision (s13)
======================================  ======================  ======================
function                                register revision 1     register revision 2
synthesized cells of its RTL            86,051                  85,793
setup WNS at SS, func                   +54.6 ps                +54.6 ps
hold WNS at FF, func                    +7.5 ps                 +7.5 ps
cells added, removed, resized, moved    972, 0, 0, 0            0, 0, 0, 0
nets rerouted                           54                      22
wire length                             771,012 um              771,314 um
power at the workload, SS               126.1 mW                126.1 mW
IR drop, worst rail                     2.20%                   2.20%, 13.9 mV
router and DRC markers                  0, 0                    0, 0
======================================  ======================  ======================

The worst setup and hold paths of the block are not on the patch, whose
own paths are listed in run m01. The frozen check passes 14 items, among
them the base layers and the eight held masks, so no cell and no wire
above M5 changed.

Not checked
===========

The DRC deck ran on 219 of the die's 1,092 windows, so the rewired area
around cluster ``pass0n`` was judged only where a drawn window falls on
it. Its 22 nets were routed with no violation.

.. ===========================================================================
.. release.rst: release 1.0 of the rmsc block
.. ===========================================================================

====================================
RMSC Remosaic Engine: Release 1.0
====================================

1. Release
==========

Release 1.0 hands the ``rmsc`` block to chip integration in two revisions,
the base at 960 MHz and the 1.0 GHz revision made from it by one timing ECO
round. The release run (run s06) was made by ``make signoff`` in a fresh
clone of commit 8cdfd1a with an empty build folder. It built both
revisions from the committed files to GDS and views, ran both whole
sign-offs and the project's own checks of each, and took 106 minutes. Release
1.0 is the commit that adds this document. It changes only documents and
run records against commit 8cdfd1a, and the README names it.

2. Contents
===========

The release holds the items below.

==============================  ==================================================
Item                            Where
==============================  ==================================================
RTL, frozen at commit b715ee3   ``rtl/``
testbench and its vectors       ``tb/``, ``tests/cases``
reference model                 ``model/``
constraints of both modes       ``constraints/``
synthesis, scan, floorplan,     ``flow/``, ``tools/``
power grid, placement, clock
trees, routing
ECO round of the 1.0 GHz        ``eco/``
revision
sign-off configurations         ``signoff/rmsc.toml``, ``signoff/rmsc_eco.toml``
documents                       ``doc/``
run records                     ``runs/``
==============================  ==================================================

The databases and views are built, not committed. ``make final`` and
``make eco`` build the base and the 1.0 GHz database, and ``make views``
writes the views of each revision (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, and SDC of both modes at each corner) into
``build/flow/views`` and ``build/eco/views``. The integration notes give
how each view is made.

3. Results
==========

The figures of both revisions in the release run are listed below.

=================================  ======================  ======================
Figure                             Base, 960 MHz           1.0 GHz revision
=================================  ======================  ======================
sign-off verdict, run s06          SIGNOFF PASS, 29        SIGNOFF PASS, 30
                                   checks                  checks
setup slack, func, SS              +96.3 ps                +54.6 ps
hold slack, func, FF               +5.2 ps                 +7.5 ps
cells added, removed, resized,     \-                      151, 0, 0, 0 (0.16%)
moved
placed cells                       96,968                  97,119
SLVT share of logic cells          17.68%                  17.65%
die area (goal 105,000 um2)        104,878 um2             104,878 um2
power at the workload, SS          123.5 mW                126.1 mW
IR drop, SS (limit 2.5%)           2.11%                   2.20%
throughput, pixels a clock         0.99659                 0.99659
latency, clocks                    10,324                  10,324
coverage, lines and branches       99.8%, 99.4%            99.8%, 99.4%
mutants, all and control           96.7%, 90%              96.7%, 90%
DRC and router markers             0, 0                    0, 0
own checks                         all pass                all pass
=================================  ======================  ======================

The sign-off figures are those of run s06, which equal those recorded by
runs s04 and s05. Run s07, after this release, signed off the 1.0 GHz
revision again in one whole run with ``--record`` and the same figures. The SLVT share and the own checks are those of runs s04
and s05 and of run s06. ECO round 1 is described in run record e01.

4. Not run or not judged
========================

The items below were not run or not judged in the release.

- DRC is judged by the sign-off on 219 of the die's 1,092 windows of
  10 um, and the macros are black boxes in DRC and LVS. The kit has no
  antenna rules and no LVS deck, so LVS traces metal and vias to the cell
  pins without extracting devices.
- The macros have typical-only timing and power views, so every path
  through a macro, the macro power and the IR drop are estimates.
- The sign-off's rtl check rests on random cycles for 2,049 compare points
  of the normalizing products. The equiv check and the project's proofs
  prove the routed netlists in full.
- Mutants 10, 91 and 93 survive the sign-off's mutant check and stay
  undecided by proof (verification, section 3).
- Glitch power is not counted, and the IR drop is static.
- In a plain OpenSTA session, the shift constraints leave the gated flops
  untimed (integration notes, section 9).

5. Known limits
===============

The block is 86,000 cells against the plan's 50,000, because a pass is
26,000 cells and not the estimated 12,000. M8 runs over the macros only,
and the rows are fed from the M9 straps. The arrival difference of the two
clock pins is bounded as the integration notes give, 5.2 ps with ``clk``
late in the base and 40.5 ps in the 1.0 GHz revision.

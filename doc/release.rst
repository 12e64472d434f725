.. ===========================================================================
.. release.rst: releases of the rmsc block
.. ===========================================================================

==================================
RMSC Remosaic Engine: Release 1.2
==================================

1. Release
==========

Release 1.2 hands the ``rmsc`` block to chip integration in four
revisions: the three revisions of release 1.1 on their outline of
104,878 um2 (the base at 960 MHz, the 1.0 GHz revision made from it by one
timing ECO round, and the 1.1 GHz grade made from the 1.0 GHz revision by
one more round), and the compact derivative, which lays out the same
synthesized netlist at 1.0 GHz anew in a die of 78,625 um2 (specification,
section 14).

Release 1.2 is commit a1ba3f2, and the release run (run s11) was made on
that commit itself: ``make signoff`` in a fresh clone of a1ba3f2 with an
empty build folder, at the fixed thread count of 8. It built the four
revisions from the committed files to GDS and views, ran their whole
sign-offs one after another and the project's own checks of each beside
them, printed the checksums of the four routed DEFs and compared those of
the three released revisions with release 1.1's. It took 188 minutes.
The commits after a1ba3f2 change only documents and run records.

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
ECO round of the 1.1 GHz grade  ``grade/``
settings, floorplan, pin        ``compact/``
script and pin order of the
compact derivative
sign-off configurations         ``signoff/rmsc.toml``, ``signoff/rmsc_eco.toml``,
                                ``signoff/rmsc_1100.toml``,
                                ``signoff/rmsc_compact.toml``
checksums of the routed DEFs    ``runs/release_1.0.sha256``,
of releases 1.0 and 1.1         ``runs/release_1.1.sha256``
documents                       ``doc/``
run records                     ``runs/``
==============================  ==================================================

The databases and views are built, not committed. ``make final``, ``make
eco``, ``make grade`` and ``make compact`` build the four databases, and
``make views`` writes the views of each revision (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF, and SDC of both modes at each corner) into
``build/flow/views``, ``build/eco/views``, ``build/grade/views`` and
``build/compact/views``. The integration notes give how each view is
made, and the derivative's outline, pins, clock window and pin loads.

3. Results
==========

The figures of the four revisions in the release run are listed below.

=================================  ==================  ==================  ==================  ==================
Figure                             Base, 960 MHz       1.0 GHz revision    1.1 GHz grade       Compact, 1.0 GHz
=================================  ==================  ==================  ==================  ==================
sign-off verdict, run s11          SIGNOFF PASS, 29    SIGNOFF PASS, 30    SIGNOFF PASS, 30    SIGNOFF PASS, 29
setup slack, func, SS              +96.3 ps            +54.6 ps            +9.2 ps             +63.4 ps
hold slack, func, FF               +5.2 ps             +7.5 ps             +7.5 ps             +8.2 ps
cells added, removed, resized,     \-                  151, 0, 0, 0        151, 0, 201, 18     laid out anew
moved from the base
touched share                      \-                  0.16%               0.38%               \-
placed cells                       96,968              97,119              97,119              97,734
SLVT share of logic cells          17.68%              17.65%              17.72%              14.93%
die area (goal)                    104,878 um2         104,878 um2         104,878 um2         78,625 um2
                                   (105,000)           (105,000)           (105,000)           (80,000)
utilization, cells and macros      51.7%               51.7%               51.7%               68.9%
power at the workload, SS          123.5 mW            126.1 mW            132.7 mW            125.7 mW
IR drop, SS, VDD / VSS             2.11% / 1.99%       2.20% / 2.08%       2.42% / 2.28%       1.69% / 1.79%
(limit 2.5%)
throughput, pixels a clock         0.99659             0.99659             0.99659             0.99659
latency, clocks                    10,324              10,324              10,324              10,324
coverage, lines and branches       99.8%, 99.4%        99.8%, 99.4%        99.8%, 99.4%        99.8%, 99.4%
mutants, all and control           96.7%, 90%          96.7%, 90%          96.7%, 90%          96.7%, 90%
DRC and router markers             0, 0                0, 0                0, 0                0, 0
own checks                         30 of 30 pass       30 of 30 pass       30 of 30 pass       33 of 33 pass
=================================  ==================  ==================  ==================  ==================

The routed DEFs of the release run have the checksums below.

==================  ================================================================  ===================
Revision            SHA-256 of the routed DEF                                         Against release 1.1
==================  ================================================================  ===================
Base                129a8dcd47e1ea7e4f55b5204208b043c5b419a9207fb95da0c869cca03d94de  equal
1.0 GHz revision    388fb13646b22ec975425efaecf02ffbd0a70ee32bfd6c13cf597c28c82eee42  equal
1.1 GHz grade       737e41a24bf72b561ee07d512abeaa2499833ab911df3cf8057e794f6774e6f8  equal
Compact derivative  636288e1876875466eec5074e4a263060b8cd4f8d258992cbd359591dd346dd3  new, as in run s10
==================  ================================================================  ===================

``runs/release_1.2.sha256`` holds the four checksums as run s11 printed
them, in the form that ``sha256sum -c`` reads. The sign-off
figures of the three released revisions are those of run s09, which
equal those recorded by runs s04, s05 and s08, and those of the
derivative equal the ones that run s10 recorded; the record check passed
in each of the four sign-offs. The verdicts count the checks that passed,
the record check among them. The derivative's one attempt is described in
run record c01, and its first whole sign-off in run record s10.

4. Not run or not judged
========================

The items below were not run or not judged in the release.

- DRC is judged by the sign-off on the windows of 10 um that it draws:
  219 of the base outline's 1,092 windows, and 164 of the derivative's
  816. The macros are black boxes in DRC and LVS. The kit has no antenna
  rules and no LVS deck, so LVS traces metal and vias to the cell pins
  without extracting devices.
- The macros have typical-only timing and power views, so every path
  through a macro, the macro power and the IR drop are estimates.
- The sign-off's rtl check rests on random cycles for 2,049 compare points
  of the normalizing products (2,051 in the grade). The equiv check and the
  project's proofs prove the routed netlists in full.
- Mutants 10, 91 and 93 survive the sign-off's mutant check and stay
  undecided by proof, also with a budget of 14,400 s (verification,
  section 3).
- Glitch power is not counted, and the IR drop is static.
- In a plain OpenSTA session, the shift constraints leave the gated flops
  untimed (integration notes, section 9).
- The pin order own check runs on the derivative only, since its order
  table was taken from the base's routed DEF.

5. Known limits
===============

The block is 86,000 cells against the estimate of 50,000, because a pass
is 26,000 cells and not the estimated 12,000. M8 runs over the macros only,
and the rows are fed from the M9 straps. The grade's IR drop of 2.42% leaves
0.08 points to the limit. The arrival difference of the two clock pins is
bounded as the integration notes give: ``clk`` late by at most 5.2 ps in the
base, 40.5 ps in the 1.0 GHz revision and the grade, and 19.3 ps in the
derivative, and ``axil_clk`` late by at most 41.8 ps, 59.6 ps, 46.2 ps and
23.3 ps in the four revisions. The derivative had no round on its clock
crossings, so its window is the narrowest (review row C8). Its ``clk`` pin
loads 11.2 fF at SS against 4.0 fF in the released revisions (review row
C9). Its placed utilization is 68.9%, near the 70% that the project's own
check allows, and M5 is near full along its pass channels (run c01), so a
change that adds logic to it has little routing room there.

The four whole sign-offs run one after another in ``make signoff``,
because one peaks at about 25 GB and two side by side exceeded the
machine's 47 GB.

6. Release 1.1
==============

Release 1.1 is commit 514461b. It handed off the base, the 1.0 GHz
revision and the 1.1 GHz grade, signed off by ``make signoff`` from a
clean clone of commit cf9981c (run s09, 181 minutes, SIGNOFF PASS for the
three with the record check passing). Against commit cf9981c it changed
documents and run records, and the comments and report precision of the
grade's scripts (commit 97d8b28); the grade made again at commit 97d8b28
gave the same routed DEF and netlist byte for byte, but the commit that
was run was not the release's own. Its routed DEFs are those whose
checksums ``runs/release_1.1.sha256`` holds, and run s11 built them again
byte for byte.

7. Release 1.0
==============

Release 1.0 is commit 1e44364. It handed off the base and the 1.0 GHz
revision, signed off by ``make signoff`` from a clean clone of commit
8cdfd1a (run s06, 106 minutes, SIGNOFF PASS for both with the record check
passing). Its routed DEFs are those whose checksums
``runs/release_1.0.sha256`` holds.

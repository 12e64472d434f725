.. ===========================================================================
.. release.rst: releases of the rmsc block
.. ===========================================================================

==================================
RMSC Remosaic Engine: Release 1.3
==================================

1. Release
==========

Release 1.3 hands the ``rmsc`` block to chip integration in six
revisions: the four revisions of release 1.2, unchanged, and two new ones
on the 1.0 GHz revision's outline. The spare revision adds 972 spare cells
to the routed 1.0 GHz revision (specification, section 15), and the metal
revision makes register revision 2 of the ISP's firmware on the spare
revision's metal and via layers alone (specification, section 16).

Release 1.3 is commit ad43278, and the release run (run s15) was made on
that commit itself: ``make signoff`` in a fresh clone of ad43278 with an
empty build folder, at the fixed thread count of 8. It built the six
revisions from the committed files to GDS and views, ran the project's own
checks of all six, signed off the spare and metal revisions whole one after
the other, and compared the four released revisions' 225 input files and
routed DEFs with release 1.2. The builds and views took 42 minutes, the
two sign-offs 46 and 44, and the own checks ended 21 minutes after the
last sign-off: 153 minutes in all, with exit status 0. Both sign-offs
passed their record check against the rows of runs s12 and s13. The
commits after ad43278 change only documents and run records.

2. Contents
===========

The release holds the items of release 1.2 and those below.

==============================  ==================================================
Item                            Where
==============================  ==================================================
spare plan, insertion and       ``spare/``, ``scripts/spare_plan.py``
picture
held-net routing and splice     ``eco/route_nets.tcl``, ``eco/finish_def.tcl``,
                                ``scripts/def_splice.py``
patches of register revision 2  ``eco/rev2/``, ``design_rev2.json``
metal patch and its stages      ``metal/``, ``scripts/metal_patch.py``
mask comparison                 ``scripts/mask_diff.py``
proofs of the metal patch       ``tools/metal_equivalence.mk``,
                                ``tools/metal_eqcheck_job.yaml``
sign-off configurations         ``signoff/rmsc_spare.toml``,
                                ``signoff/rmsc_metal.toml``
checksums of release 1.2's      ``runs/release_1.2_inputs.sha256``,
inputs and routed DEFs          ``runs/release_1.2.sha256``
==============================  ==================================================

``make spare`` and ``make metal`` build the two new databases, and ``make
views`` writes the views of all six into ``build/*/views``.

3. Results
==========

The figures of the two new revisions in the release run are listed below.

=================================  ==================  ==================
Figure                             Spare revision      Metal revision
=================================  ==================  ==================
sign-off verdict, run s15          SIGNOFF PASS, 30    SIGNOFF PASS, 30
function                           register rev. 1     register rev. 2
setup slack, func, SS              +54.6 ps            +54.6 ps
hold slack, func, FF               +7.5 ps             +7.5 ps
spares placed, used                972 placed          8 used, 964 left
changes from the start layout      972 cells added,    36 pin moves,
                                   54 nets routed      22 nets routed
touched share (frozen check)       0.99%               none, base kept
masks changed                      all (new cells)     M1 to M5, V1 to V4
power at the workload, SS          126.1 mW            126.1 mW
IR drop, SS, worst rail            2.20%               2.20%
SLVT share (own checks)            17.47%              17.47%
crossing window, ``clk`` /         40.5 / 59.6 ps,     40.5 / 59.5 ps
``axil_clk`` late at most          as the 1.0 GHz
                                   revision
own checks                         30 of 30 pass       30 of 30 pass
=================================  ==================  ==================

The routed DEFs of the release run have the checksums below.

==================  ================================================================  ===================
Revision            SHA-256 of the routed DEF                                         Against release 1.2
==================  ================================================================  ===================
Base                129a8dcd47e1ea7e4f55b5204208b043c5b419a9207fb95da0c869cca03d94de  equal
1.0 GHz revision    388fb13646b22ec975425efaecf02ffbd0a70ee32bfd6c13cf597c28c82eee42  equal
1.1 GHz grade       737e41a24bf72b561ee07d512abeaa2499833ab911df3cf8057e794f6774e6f8  equal
Compact derivative  636288e1876875466eec5074e4a263060b8cd4f8d258992cbd359591dd346dd3  equal
Spare revision      df8450b7e9affea3844366f0777ed6c57e90b605166b6e7f14ee6eb1fe92ff97  new, as in run s12
Metal revision      246267be9cf5cd8e11a98b2fb0928bcb1393856bad5718fa5204dfb557e8f5c3  new, as in run s13
==================  ================================================================  ===================

``runs/release_1.3.sha256`` holds the six checksums in the form that
``sha256sum -c`` reads. The figures of the spare and metal revisions equal
those that runs s12 and s13 recorded. The four released revisions are not
signed off again in this run, because their inputs and routed DEFs equal
release 1.2's, which run s11 signed off. ``make signoff-all`` signs off
all six.

4. Not run or not judged
========================

The items of release 1.2 below hold for the two new revisions too, with
the items that follow them.

- DRC is judged by the sign-off on 219 of the outline's 1,092 windows of
  10 um, so not every spare cluster and not all of the patch's wiring is
  drawn through the deck. The kit has no antenna rules and no LVS deck.
- The macros have typical-only timing and power views, so every path
  through a macro, the macro power and the IR drop are estimates.
- The sign-off's rtl check rests on random cycles for 2,049 to 2,051
  compare points of the normalizing products. The equiv check and the
  project's proofs prove the routed netlists in full.
- Mutants 10, 91 and 93 survive the mutant check, on the released RTL and
  on the patched one, and stay undecided by proof.
- The low-net variant of the metal patch, which would change five masks,
  was timed only by the flow and not signed off (run m01).

5. Known limits
===============

The metal change alters nine masks, because the router routes each changed
net whole and nine existing nets lose their old wiring on M4 and M5 (run
m01). The spare flops have tied-off clocks, so a timing session on the
spare and metal views warns of 54 unclocked register pins (integration
notes, section 9). The limits of release 1.2 below hold for all six
revisions.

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

Whole sign-offs run one after another, two in ``make signoff`` and six in
``make signoff-all`` (about five hours), because one peaks at about 25 GB
and two side by side exceeded the machine's 47 GB. The own checks of the
six revisions run one after another beside them, so ``make signoff``
waited 21 minutes for them after its last sign-off.

6. Release 1.2
==============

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

The figures of its four revisions in run s11 are listed below. They hold
for the same four revisions in release 1.3, whose inputs and routed DEFs
equal release 1.2's.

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

7. Release 1.1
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

8. Release 1.0
==============

Release 1.0 is commit 1e44364. It handed off the base and the 1.0 GHz
revision, signed off by ``make signoff`` from a clean clone of commit
8cdfd1a (run s06, 106 minutes, SIGNOFF PASS for both with the record check
passing). Its routed DEFs are those whose checksums
``runs/release_1.0.sha256`` holds.

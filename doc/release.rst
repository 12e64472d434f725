.. ===========================================================================
.. release.rst: releases of the rmsc block
.. ===========================================================================

==================================
RMSC Remosaic Engine: Release 1.6
==================================

1. Release
==========

Release 1.6 hands chip integration every level of release 1.5 on the
repaired input stage, which keeps the next stripe exact after a malformed
one (RTL of commit 963f187, specification, section 7): the base, the
1.0 GHz revision, the 1.1 GHz grade, the compact derivative, the spare and
metal revisions and the four-pass derivative's pass and top. Every level
was laid out again on that RTL. The metal revision's patch adds two timing
edits on the HEIGHT logic's crossing from ``axil_clk``, which give it a
crossing window of 64.0 ps with ``clk`` late and 60.0 ps with ``axil_clk``
late (specification, section 16.3). Nothing is pending: every own check
passes, and ``signoff/pending`` is empty.

Release 1.6 is commit bd0c52c, and the release run (run s30) was made on
that commit itself: ``make signoff`` in a fresh clone of bd0c52c with an
empty build folder, at the fixed thread count of 8. It built every level
from the committed files to GDS and views, ran the own checks of the six
revisions in two streams beside the sign-offs, signed off all eight levels
whole one after another under the sign-off's release bars (``--release``),
and then ran the four-pass derivative's own checks. The builds and views took 19 minutes, the eight sign-offs 101 minutes
(17, 17, 18, 8, 16, 13, 4 and 6 in the order above), and the
derivative's own checks 4 minutes: 2 h 2 min in all (7,347 s), with exit
status 0 and no make warning. Every sign-off ended in SIGNOFF PASS under
the release bars, its record check passing against the recorded rows of
runs s22 to s28 and s31, and every own check passed (183 of 183 on the six
revisions, 30 of 30 on the hierarchy). The commits after bd0c52c change
only documents, run records and the reference of ``make
signoff-released`` (run s32).

2. Contents
===========

The release holds the items of release 1.5, changed as below.

==============================  ==================================================
Item                            Where
==============================  ==================================================
repaired input stage and the    ``rtl/rmsc_input_stage.sv``,
units that follow it            ``rtl/rmsc_raw_window.sv``,
                                ``rtl/rmsc_status_events.sv``, ``rtl/rmsc.sv``;
                                ``eco/rev2/rtl.patch`` and ``p4/rtl.patch``
malformed-stripe tests          the errors run of the testbench, and
                                ``eco/rev2/tb.patch`` and ``p4/tb.patch``
layout scripts                  ``flow/route.tcl``, ``flow/backend.mk``, the
                                shift SDCs and ``flow/tree_constraints.tcl``
hand-off SDC, written by the    ``flow/handoff_sdc.tcl``, ``flow/views.mk``
sign-off's timer
metal patch with timing edits   ``scripts/metal_patch.py``, ``metal/patch.tsv``,
                                ``metal/windows.tsv``, ``scripts/metal_wiring.py``
own check of the hierarchy      ``p4/hierarchy_check.py``, ``p4/flat_timing.tcl``,
                                ``p4/model_timing.tcl``
release sign-off                ``make signoff``: all eight levels, ``--release``
earlier metal patches, outside  ``metal/release_1_5/`` (run at commit c369eea),
the build and CI                ``metal/run_m03/`` (run at commit 3785665)
checksums of the routed DEFs    ``runs/release_1.6.sha256``
==============================  ==================================================

3. Results
==========

The figures of the release run s30 are listed below, each from the
level's sign-off report. They equal the recorded figures of runs s22 to
s28 and s31, as the record checks found.

==================  =============  ========  =======  =====  ========  =======
Level               Verdict        Setup,    Hold,    IR     Power,    Placed
                                   SS        FF       drop   SS        cells
==================  =============  ========  =======  =====  ========  =======
Base, 960 MHz       PASS, 29       +105.9    +8.7     1.79%  123.4 mW  95,812
1.0 GHz revision    PASS, 30       +64.2     +7.6     1.83%  126.1 mW  96,421
1.1 GHz grade       PASS, 30       +8.5      +7.6     1.93%  132.9 mW  96,421
Compact derivative  PASS, 29       +102.3    +7.9     1.79%  125.9 mW  98,330
Spare revision      PASS, 30       +64.2     +7.6     1.83%  126.1 mW  97,447
Metal revision      PASS, 30       +64.2     +7.6     1.83%  126.1 mW  97,447
Four-pass pass      PASS, 29       +60.7     +13.7    1.62%  34.1 mW   31,034
Four-pass top       PASS, 30       +47.2     +14.2    1.80%  159.4 mW  10,649
==================  =============  ========  =======  =====  ========  =======

Slacks are in ps. The count after PASS is the number of checks passed;
the record check is among them, and the frozen check counts from the base
in the 1.0 GHz revision, the grade and the spare and metal revisions. The
top's power covers the whole derivative with its four passes, and the
pass's one instance.

The routed DEFs of the release run have the checksums below.

==================  ================================================================  ===================
Layout              SHA-256 of the routed DEF                                         Against release 1.5
==================  ================================================================  ===================
Base                8491ab7ad650f18cd6dfcb2ce52c6f3039354a83b09d5409068e84c5ca1325b6  new
1.0 GHz revision    421037c6c4def67560b9d3af13e02f81097b2dba2eaf19122df389f7af21426c  new
1.1 GHz grade       f9691a0f84fad00fbfef51cea915b211ffaeffad20665df0f6d7cfbfec9f1bcb  new
Compact derivative  fc2e2ef88bb828423431c88f475a652dbe5186ec4f1aa4e0060301af507c8c86  new
Spare revision      066c580700883892e2958e111df901ee96232192dfedf614843f1afd614abc1f  new
Metal revision      bb68aa87af9077fdfc5ce5ce94b92c3a3cc5de9eae0cbebf518cb9385b955a2c  new
Four-pass pass      252a29b836505d4ca46c0755b518f895f92b6e8b137e30d72888f844414f6358  equal
Four-pass top       85f0576a4d60de5d7199e53ec9d0ac2fbd9feae27f6dd1de9982492727d836cd  new
==================  ================================================================  ===================

``runs/release_1.6.sha256`` holds the eight checksums in the form that
``sha256sum -c`` reads, written by ``sha256sum`` on the release run's
DEFs. The pass's DEF equals release 1.5's, since the repair leaves the
pass's RTL and scripts unchanged.

4. Not run or not judged
========================

The items of release 1.5 in section 6.4 hold, with the changes below.

- The own checks pass in the release run as in runs h01, d05 and m04,
  and the documents' own-check figures come from those runs, on the same
  layouts.
- The release run compares no level with an earlier release, since the
  layouts are new on the repaired RTL. After it, ``make
  signoff-released`` was moved to compare with this release, and passed
  on the release run's build (run s32): 262 input files and six routed
  DEFs equal, and the pass and top signed off again.

5. Known limits
===============

The open items and known limits of section 13 hold for this release. The
narrowest figures are the grade's setup of +8.5 ps at SS, the compact
derivative's crossing window of 13.3 ps with ``clk`` late, and the
four-pass derivative's of 38.5 and 49.4 ps (integration notes, sections
1.1 and 11.2).

6. Release 1.5
==============

6.1 Release
-----------

Release 1.5 hands chip integration the four-pass derivative ``rmsc_p4``
beside the six revisions of release 1.4, which are unchanged. The
derivative is register revision 2 of the metal revision with four
refinement passes at 1.0 GHz, built as a hierarchy: the pass is hardened
once as ``rmsc_p4_pass`` and placed four times in the top ``rmsc_p4``
(specification, section 17).

Release 1.5 is commit c369eea, and the release run (run s21) was made on
that commit itself: ``make signoff`` in a fresh clone of c369eea with an
empty build folder, at the fixed thread count of 8. It built every level of
the six released revisions and of the derivative from the committed files to
GDS and views, ran the own checks of the six released revisions in two
streams beside the derivative's sign-offs, signed off the pass and then the
top whole, ran the derivative's own checks on both runs, and compared the
six released revisions' 254 input files and routed DEFs with release 1.4.
The builds and views took 21 minutes, the pass's sign-off 7 and the top's
11, the derivative's own checks 3, and the released revisions' own checks
ended 5 minutes after them: 47 minutes in all (2,798 s), with exit status 0
and no make warning. Both sign-offs passed their record check. The commits
after c369eea change only documents and run records.

An earlier release run (run s20) on commit 2121c6f gave the same DEFs,
verdicts and own-check results in 2,755 s. Commit c369eea adds the
four-pass model's tests and ``make own-checks OWN_LEVEL=rmsc_p4`` to it,
and changes no input of a layout.

6.2 Contents
------------

The release holds the items of release 1.4 and those below.

==============================  ==================================================
Item                            Where
==============================  ==================================================
four-pass RTL, testbench,       ``p4/rtl.patch``, ``p4/tb.patch``,
model and vectors               ``p4/model.patch``, ``p4/cases.patch``, applied on
                                register revision 2 by ``p4/p4.mk``
four-pass model tests           ``tests/model/test_model_p4.py``
design files                    ``design_p4.json``, ``design_p4_pass.json``
sign-off configurations         ``signoff/rmsc_p4.toml``,
and locked limits               ``signoff/rmsc_p4_pass.toml``,
                                ``signoff/rmsc_p4.limits.toml``,
                                ``signoff/rmsc_p4_pass.limits.toml``
constraints                     ``constraints/rmsc_p4_func.sdc``,
                                ``constraints/rmsc_p4_shift.sdc``,
                                ``constraints/rmsc_p4_pass_func.sdc``,
                                ``constraints/rmsc_p4_pass_shift.sdc``
flows of both levels            ``p4/pass.mk``, ``p4/top.mk`` and their scripts,
                                ``tools/p4_synth.tcl``, ``tools/p4_tools.mk``,
                                ``tools/p4_top_hooks.tcl``
own checks of the hierarchy     ``p4/hierarchy_check.py`` and the scripts it runs,
                                ``p4/ir_sum.py``, ``p4/m7_assembled.py``,
                                ``p4/level_figures.py``, ``p4/flatten.py``,
                                ``p4/reset_check.py``, with their tests in
                                ``tests/checks/test_p4_checks.py``
checksums of release 1.4's      ``runs/release_1.4_inputs.sha256``,
inputs and routed DEFs          ``runs/release_1.4.sha256``
==============================  ==================================================

6.3 Results
-----------

The derivative's figures are listed below (runs s18, s19 and d03, and the
release run s21).

=================================  ==============================================
Figure                             Four-pass derivative
=================================  ==============================================
sign-off verdict, pass             SIGNOFF PASS, 29 checks
sign-off verdict, top              SIGNOFF PASS, 30 checks
setup slack, func, SS              top +7.8 ps, pass +60.7 ps, flat +15.7 ps
hold slack, func, FF               top +14.0 ps, pass +13.7 ps, flat +13.8 ps
die                                430.704 x 308.880 um, 133,036 um2, 1.394:1
utilization over both levels       52.7%
IR drop, SS                        pass 1.62%, top at the pass pins 0.001%,
                                   sum 1.62%, top's own cells 1.80%
power at the workload, SS          159.3 mW
SLVT share over both levels        17.42%
cells                              top 7,769, pass 26,559 at synthesis,
                                   113,898 logic cells over both levels
crossing window, ``clk`` /         39.3 / 48.9 ps
``axil_clk`` late at most
own checks of the hierarchy        30 of 30 pass, and 183 of 183 of the six released revisions
=================================  ==============================================

The routed DEFs of the release run have the checksums below.

==================  ================================================================  ===================
Layout              SHA-256 of the routed DEF                                         Against release 1.4
==================  ================================================================  ===================
Base                129a8dcd47e1ea7e4f55b5204208b043c5b419a9207fb95da0c869cca03d94de  equal
1.0 GHz revision    388fb13646b22ec975425efaecf02ffbd0a70ee32bfd6c13cf597c28c82eee42  equal
1.1 GHz grade       737e41a24bf72b561ee07d512abeaa2499833ab911df3cf8057e794f6774e6f8  equal
Compact derivative  636288e1876875466eec5074e4a263060b8cd4f8d258992cbd359591dd346dd3  equal
Spare revision      df8450b7e9affea3844366f0777ed6c57e90b605166b6e7f14ee6eb1fe92ff97  equal
Metal revision      0c6957872edf0d37faac89f9e7d8991e2ab4e3c68c88931fe7822b0d3373bc37  equal
Four-pass pass      252a29b836505d4ca46c0755b518f895f92b6e8b137e30d72888f844414f6358  new, as in run d01
Four-pass top       7cd4a94c071497f73befcec30069fd6c559d39b4e1bb87d2c1ca4791f7778218  new, as in run d02
==================  ================================================================  ===================

``runs/release_1.5.sha256`` holds the eight checksums in the form that
``sha256sum -c`` reads. The six released revisions are not signed off
again in this run, because their inputs and routed DEFs equal release
1.4's, which runs s11, s15 and s17 signed off. ``make signoff-all`` signs
off all eight levels.

6.4 Not run or not judged
-------------------------

The items of release 1.4 hold, with the changes below.

- The sign-off times the top with the pass's views, and leaves out the
  paths inside the passes. The own check of flat timing covers them, at SS
  and FF in both modes, not at TT.
- The top's LVS traces each pass to its pins only, since each pass's GDS
  was judged in the pass's own run.
- The DRC deck draws 54 of the pass's 270 windows and 273 of the top's
  1,364.
- The floorplan target script of CI (``scripts/check_targets.py``) holds
  the base and the compact derivative. The derivative's levels are held by
  the early sign-off and by the flow's own checks.
- The released block's clock spread check reads the flat block's report
  and does not apply to the top, whose clock balance against the passes
  is judged by the sign-off's clocks check and reported by its flow.

6.5 Known limits
----------------

- The top's worst setup path at SS is the base's bound from ``rst_n`` to
  the synchronizer's first flop, +7.8 ps. It counts the pin's input delay
  from the mean clock arrival, and the top's tree is deeper than the base's
  because it is balanced to the passes' insertion delay.
- The crossing window of the derivative is 39.3 ps with ``clk`` late and
  48.9 ps with ``axil_clk`` late, 1.2 and 10.7 ps below the 1.0 GHz
  revision's (integration notes, section 11.2).
- The core area needed lies 10 um2 below the next height step. A larger
  synthesized netlist would raise the core by one step, within the goal,
  and widen the south channel (specification, section 17.4).
- The bench cannot see the reset register beside each pass at the ports,
  and the pass's control mutants reach 14 of 20, the bar itself
  (verification, section 1.2).
- The six virtual lines of a stripe end 7 clocks before the earliest legal
  next start at the shortest blanking.
- The known limits of release 1.4 in section 7.5 hold for the six released
  revisions.

The derivative departs from the plan of its hierarchy in these points.

- The pass's outline is 88.128 um wide in its slice of 89.856 um, and the
  top joins the streams across the 1.728 um between the outlines
  (specification, section 17.4).
- The pass's input budget is 200 ps and its output budget 800 ps, against
  the plan's estimate of about 150 ps in, since the first layout with 150
  and 850 ps failed at the clock tree (specification, section 17.3). The
  flat arrivals are 15.1 to 181.7 ps (run d03).
- The pass's IR drop was judged on its first routed layout (1.62%, run
  d01), not at placement, since the sign-off's IR check needs an extracted
  layout.
- The reset synchronizer's test bypass is built around a kept wire, and
  the chains run through the four passes before the top's own flops
  (specification, sections 17.2 and 17.7).

7. Release 1.4
==============

7.1 Release
-----------

Release 1.4 hands the ``rmsc`` block to chip integration in the six
revisions of release 1.3. Five of them are unchanged. The metal revision
makes register revision 2 with the same function, spares, pin moves and
proofs as in release 1.3, but its wiring is made anew so that only the
masks M1, V1, M2, V2 and M3 differ from the spare revision, against nine
masks before (specification, section 16.2, and run m02).

Release 1.4 is commit a5513c8, and the release run (run s17) was made on
that commit itself: ``make signoff`` in a fresh clone of a5513c8 with an
empty build folder, at the fixed thread count of 8. It built the six
revisions from the committed files to GDS and views, ran the project's own
checks of all six in two streams beside the metal revision's whole
sign-off, and compared the five unchanged revisions' 240 input files and
routed DEFs with release 1.3. The builds and views took 44 minutes and the sign-off 50, and the own
checks ended 13 minutes after it: 107 minutes in all, with exit status 0
and no make warning. The sign-off passed its record check against the
rows of run s16. The commits after a5513c8 change
only documents and run records.

7.2 Contents
------------

The release holds the items of release 1.3 and those below.

==============================  ==================================================
Item                            Where
==============================  ==================================================
pruning, planning, splicing     ``scripts/metal_wiring.py``, with its tests in
and connectivity check          ``tests/checks/test_metal_wiring.py``
routing of new nets and joins   ``metal/route_branches.tcl``,
                                ``tools/scratch_hooks.tcl``
rip-up window                   ``metal/windows.tsv``
zoomed picture                  ``metal/picture.tcl``, ``runs/m02_zoom.png``
frozen masks V3 to M9           ``signoff/rmsc_metal.toml``
checksums of release 1.3's      ``runs/release_1.3_inputs.sha256``,
inputs and routed DEFs          ``runs/release_1.3.sha256``
==============================  ==================================================

7.3 Results
-----------

The metal revision's figures in release 1.3 and in this release are
listed below.

=================================  ========================  ========================
Figure                             Release 1.3 (m01, s15)    Release 1.4 (m02, s17)
=================================  ========================  ========================
sign-off verdict                   SIGNOFF PASS, 30          SIGNOFF PASS, 30
function                           register revision 2       register revision 2
spares used, pin moves             8, 36                     8, 36
masks changed                      M1 to M5, V1 to V4        M1 to M3, V1 to V2
wire removed from changed nets     222.4 um, 110.5 on M4/M5  16.7 um, on M2 and M3
wire added, M2 and M3              524.7 um                  326.4 um
setup slack, func, SS              +54.6 ps                  +54.6 ps
hold slack, func, FF               +7.5 ps                   +7.5 ps
changed paths, setup SS / hold FF  +109.3 / +59.5 ps         +101.9 / +58.1 ps
power at the workload, SS          126.1 mW                  126.1 mW
IR drop, SS, worst rail            2.20%                     2.20%
SLVT share (own checks)            17.47%                    17.47%
crossing window, ``clk`` /         40.5 / 59.5 ps            40.5 / 59.6 ps, as the
``axil_clk`` late at most                                    spare revision
own checks                         30 of 30 pass             30 of 30 pass
=================================  ========================  ========================

The routed DEFs of the release run have the checksums below.

==================  ================================================================  ===================
Revision            SHA-256 of the routed DEF                                         Against release 1.3
==================  ================================================================  ===================
Base                129a8dcd47e1ea7e4f55b5204208b043c5b419a9207fb95da0c869cca03d94de  equal
1.0 GHz revision    388fb13646b22ec975425efaecf02ffbd0a70ee32bfd6c13cf597c28c82eee42  equal
1.1 GHz grade       737e41a24bf72b561ee07d512abeaa2499833ab911df3cf8057e794f6774e6f8  equal
Compact derivative  636288e1876875466eec5074e4a263060b8cd4f8d258992cbd359591dd346dd3  equal
Spare revision      df8450b7e9affea3844366f0777ed6c57e90b605166b6e7f14ee6eb1fe92ff97  equal
Metal revision      0c6957872edf0d37faac89f9e7d8991e2ab4e3c68c88931fe7822b0d3373bc37  new, as in run m02
==================  ================================================================  ===================

``runs/release_1.4.sha256`` holds the six checksums in the form that
``sha256sum -c`` reads. The five unchanged revisions are not signed off
again in this run, because their inputs and routed DEFs equal release
1.3's, which runs s11 and s15 signed off. ``make signoff-all`` signs off
all six.

7.4 Not run or not judged
-------------------------

The items of release 1.3 hold, with the changes below.

- The sign-off's DRC deck draws 219 of the 1,092 windows of 10 um, so not
  all of the metal change's wiring is drawn through it. The router's rule
  check of the finish stage covers the whole spliced layout, and found no
  violation (run m02).
- The scratch routing session counts violations against gaps and open
  parent nets that the layout does not have, so its count is not judged.

7.5 Known limits
----------------

The metal revision keeps 0.81 um of dead-end wiring from M3 up on two
reset nets, and one window of ``net949``'s M2 and M3 wiring was routed
again, because it covered the only access of two moved pins (run m02).
Its HEIGHT paths lose 7.4 ps of setup against release 1.3 and keep
+101.9 ps at SS. The known limits of release 1.3 in section 8.5 hold,
except the nine masks and the serial own checks, which this release
closes.

8. Release 1.3
==============

8.1 Release
-----------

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

8.2 Contents
------------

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

8.3 Results
-----------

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

8.4 Not run or not judged
-------------------------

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

8.5 Known limits
----------------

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

9. Release 1.2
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

10. Release 1.1
===============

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

11. Release 1.0
===============

Release 1.0 is commit 1e44364. It handed off the base and the 1.0 GHz
revision, signed off by ``make signoff`` from a clean clone of commit
8cdfd1a (run s06, 106 minutes, SIGNOFF PASS for both with the record check
passing). Its routed DEFs are those whose checksums
``runs/release_1.0.sha256`` holds.

12. Run history
===============

Every figure of the six revisions names the run that made it, and the run
records are kept in ``runs/``. This section gives the commit of each run,
the sign-off runs behind each revision and the status of each release as
it was made.

12.1 Runs and commits
---------------------

The runs were made on the commits below.

==============================  ========================================================
Run                             Commit
==============================  ========================================================
e00, s04                        7ecff25 (RTL b715ee3, layout scripts of 9ab5666)
e01, s05                        d10a7cd
s05p                            9cfc2c5
s06                             8cdfd1a (release 1.0 is 1e44364, the same design files)
s07                             5b6004a
g00, g01, s08                   267dccb
own checks of the grade         cf9981c
s09                             cf9981c (release 1.1 is 514461b, whose grade scripts
                                differ only in comments and report precision)
c01, s10                        6920e04
own checks, compact derivative  36ce688
s11                             a1ba3f2 (release 1.2)
p01, s12                        cd55aa1
m01, s13                        088ef76
m01, low-net variant            940c0a8
own checks, spare and metal     8e08ade
s14                             8e08ade (metal sign-off again on a70873a)
s15                             ad43278 (release 1.3)
m02, s16                        c04d3ea
s17                             a5513c8 (release 1.4)
d01                             baec5b9 to a6d08c1 (the pass's layouts and budgets)
d02                             75b31c5 to e70c57f (the four-pass top's layouts)
s18                             bae20c0
s19                             27454bd
d03                             97e53fd
s20                             2121c6f (first release run of 1.5)
s21                             c369eea (release 1.5)
r04, own checks                 963f187 (RTL) and e60d640 (layout scripts and
                                constraints)
m03                             3785665
s22 to s29                      e60d640, the metal revision's s29 on 3785665
d04                             e60d640
h01                             44db755
d05                             2d29040
m04                             5168bb9 and 83cf4a2 (the layout kept)
s31                             83cf4a2
s30                             bd0c52c (release 1.6)
s32                             d9acbb3
==============================  ========================================================

12.2 Sign-off runs
------------------

Run s04 is the recorded whole sign-off of the base, run s05 that of the
1.0 GHz revision, whose only ECO round is run e01, and run s08 that of the
1.1 GHz grade, whose only round is run g01. Run s05 failed only its power
check on the workload's period, so run s07 signed off the 1.0 GHz revision
again with ``--record``, and run s05p gives the power and IR drop of the
s05 layout with the workload at 1.0 ns. Run s10 is the recorded whole
sign-off of the compact derivative, laid out in its one attempt, run c01.
Runs s12 and s13 are those of the spare and metal revisions, whose figures
are the sign-off's unless the run is p01 or m01. Run s16 is the recorded
sign-off of the metal revision in five masks, laid out in run m02.

The release runs are ``make signoff`` from a clean checkout. Run s06 of
release 1.0 signed off the base and the 1.0 GHz revision again with the
same figures as s04 and s05. Run s09 of release 1.1 signed off all three
revisions again with the same figures as s04, s05 and s08. Run s11 of
release 1.2 signed off all four revisions again with the same figures as
s04, s05, s08 and s10, and run s15 of release 1.3 signed off the spare and
metal revisions again with the same figures as s12 and s13. Run s17 of
release 1.4 signed off the metal revision again with the same figures as
s16. The verdicts
of each revision are listed below. Every one is SIGNOFF PASS.

==================  ============================  ========================================
Revision            Recorded sign-off             Release runs
==================  ============================  ========================================
Base                s04                           s06, s09 and s11, 29 checks with the
                                                  record check
1.0 GHz revision    s05, then s07 with 29 checks  s06, s09 and s11, 30 checks with the
                                                  record and frozen checks
1.1 GHz grade       s08, 29 checks                s09 and s11, 30 checks with the record
                                                  and frozen checks
Compact derivative  s10, 28 checks                s11, 29 checks with the record check
Spare revision      s12, 29 checks                s15, 30 checks with the record check
Metal revision      s13, 29 checks, then s16 in   s15, 30 checks with the record check,
                    five masks, 29 checks         then s17, 30 checks
==================  ============================  ========================================

On the repaired RTL of commit 963f187 every level was signed off whole
with ``--record`` again, and the release run of release 1.6 (run s30)
signed off all eight levels under the release bars (``--release``). The
verdicts are listed below. Every one is SIGNOFF PASS.

==================  ============================  ========================================
Level               Recorded sign-off             Release run s30
==================  ============================  ========================================
Base                s22, 28 checks                PASS, 29 checks
1.0 GHz revision    s23, 29 checks                PASS, 30 checks
1.1 GHz grade       s27, 29 checks                PASS, 30 checks
Compact derivative  s26, 28 checks                PASS, 29 checks
Spare revision      s28, 29 checks                PASS, 30 checks
Metal revision      s29 on the patch of run m03,  PASS, 30 checks
                    then s31, 29 checks each
Four-pass pass      s24, 28 checks                PASS, 29 checks
Four-pass top       s25, 29 checks                PASS, 30 checks
==================  ============================  ========================================

The touched share of the ECO rounds is counted over all rounds of the
1.0 GHz revision and recorded for the grade. The spare and metal revisions
keep the 1.0 GHz revision's outline, pins, clock trees and limits, and the
metal change keeps the base layers, V5 to V8 and M6 to M9 in run m01 and
V3 to V8 and M4 to M9 in run m02.

12.3 Compact derivative
-----------------------

The compact derivative was laid out in one attempt, judged at placement
and global route before it was routed. Its figures are the flow's but for
the last line, which is the sign-off's.

=====================  ==========================================================  ======
Stage of attempt 1     Figures                                                     Run
=====================  ==========================================================  ======
floorplan              die 78,625 um2, channels 15.14 and 22.10 to 22.15 um,       c01
                       pixel pins in the band, base grid
placed, ideal clocks   setup +32.6 ps, 68.3%                                       c01
global route           no overflow, M5 near full in the pass channels              c01
routed, flow's timing  setup +49.7 ps at SS, hold +9.7 ps at FF, 0 markers         c01
sign-off               SIGNOFF PASS, setup +63.4 ps, hold +8.2 ps, IR 1.79%        s10
=====================  ==========================================================  ======

12.4 Status at each release
---------------------------

The spare revision (run p01) holds 972 LVT spares in 54 clusters on former
fill sites of the routed 1.0 GHz revision, with no other cell or wire
changed. Its whole sign-off with ``--record`` (run s12) ended in SIGNOFF
PASS with 29 checks. The metal revision (run m01) makes register revision 2
with eight of those spares and 36 pin moves on the metal and via layers
alone, proved equal to the patched RTL through its synthesis. Its whole
sign-off with ``--record`` on the second design file (run s13) ended in
SIGNOFF PASS with 29 checks. The released RTL, testbench and model are
unchanged, and the change lives in patches in ``eco/rev2``. The project's
own checks pass on both layouts (30 of 30).

The release run of release 1.3 (run s15, 153 minutes) rebuilt all six
routed DEFs byte for byte (``runs/release_1.3.sha256``), found the 225
released input files and the four released DEFs equal to release 1.2,
passed the own checks of all six (183 of 183), and signed off the spare
and metal revisions whole with 30 checks each, the record check passing
against the rows of runs s12 and s13. An earlier run of the same target on
commit 8e08ade (run s14) failed only the metal revision's record check,
because that commit predates the row of run s13.

The metal revision was laid out again in run m02, so that only M1 to M3
and V1 to V2 differ from the spare revision, and its whole sign-off with
``--record`` (run s16) ended in SIGNOFF PASS with 29 checks. The release
run of release 1.4 (run s17, 107 minutes) rebuilt all six routed DEFs
(``runs/release_1.4.sha256``), found the five unchanged ones and their 240
input files equal to release 1.3, passed the own checks of all six (183 of
183) and signed off the metal revision with 30 checks, the record check
passing against the rows of run s16.

The four-pass derivative was laid out as a hierarchy: its pass in run
d01 and its top in run d02. The pass's whole sign-off (run s18) ended in
SIGNOFF PASS with 29 checks, and the top's (run s19) with 30, its levels
check finding the pass's run. The own checks of the hierarchy pass 30 of
30 (run d03). The release run of release 1.5 (run s21) rebuilt every
level in 47 minutes, found the six released revisions' 254 input files and
routed DEFs equal to release 1.4 and the derivative's DEFs equal to those
of runs d01 and d02, passed
the own checks of the six (183 of 183) and of the hierarchy (30 of 30), and
signed off the pass with 29 checks and the top with 30.

The compact derivative reached its slot of 80,000 um2 at 1.0 GHz in its
first attempt (run c01). Its whole sign-off with ``--record`` (run s10)
ended in SIGNOFF PASS with 28 checks, and the project's own checks, with
the released pin order, pass on its layout (33 of 33).

The release run of release 1.2 (run s11, 188 minutes) rebuilt the four
layouts, and the whole sign-off of each ended in SIGNOFF PASS with the
record check passing. The base passed 29 checks, the 1.0 GHz revision and
the 1.1 GHz grade 30 each, since their frozen checks count from the base,
and the compact derivative 29. The routed DEFs of the three released
revisions are byte for byte those of release 1.1, and that of the
derivative is the one that run s10 signed off
(``runs/release_1.2.sha256``). The grade reached 1.1 GHz with its first
ECO round (run g01). The project's own checks pass on all four layouts.
They cover scan shift through all 16 chains, four-state reset of the RTL
and both netlists, SLVT share, utilization, clock spread, reserved M7
tracks, and the LEF, SDC and Liberty views, and on the derivative its pin
edges and order. Release 1.1 is commit 514461b (run s09 on commit
cf9981c), and release 1.0 is commit 1e44364.

After release 1.5 the input stage was repaired so that a malformed stripe
no longer costs the next one (commit 963f187, specification, section 7).
Every level was laid out again on the repaired RTL (runs r04 and m03), and
each whole sign-off with ``--record`` ended in SIGNOFF PASS (runs s22 to
s29). Two of the project's own checks then failed: the hand-off SDC at TT
of three revisions (1.05 ps against 1.0 ps) and the four-pass pass's views
against flat timing (10.9 ps against 5 ps). Both causes lay in the choice
of the port delays' reference register, and both checks pass after runs
h01 and d05. The metal revision took two timing edits on its crossing
from ``axil_clk`` (run m04), and its whole sign-off with ``--record``
(run s31) ended in SIGNOFF PASS with 29 checks. Release 1.6 (run s30) is
the first release on the repaired RTL, and the first whose release run
signs off all eight levels under the release bars.

13. Open items and known limits
===============================

The open items and known limits of the six revisions and the four-pass
derivative are listed below.

- Release 1.5's layouts, patch and rip-up window stand at commit c369eea,
  and its metal revision's patch and window are kept in
  ``metal/release_1_5/``. The metal patch of run m03, which no release
  carried, is kept in ``metal/run_m03/`` and runs at commit 3785665.
- The four-pass derivative's crossing window is 38.5 ps with ``clk`` late
  and 49.4 ps with ``axil_clk`` late (run d04), 27.2 and 5.6 ps below the
  1.0 GHz revision's (integration notes, section 11.2).
- The four-pass derivative's known limits of section 6.5: the core's 10 um2
  to the next height step, the pass bench's blind spot on the reset
  register and its control mutants at the bar, and 7 clocks of margin
  after the virtual lines.
- The derivative's own checks, ``make own-checks OWN_LEVEL=rmsc_p4`` or
  ``make p4-own-checks``, read both of its sign-off runs, so they run only
  after those.

- ``make signoff`` runs the eight whole sign-offs one after another, since
  two of the larger ones side by side left 3 GB of the machine's 47 GB
  free (run s31), and a release run takes 2 h 2 min at 8 threads (run s30).
- The spare plan's rule for reachable pins was tuned on the released
  layout, and the router proves a spare's pins reachable only for the pins
  it routes. The farthest logic cell is 56.3 um from a spare of each kind,
  at the ends of the macro channels (run r04, specification, section
  15.2).
- The 54 spare flops are registers with tied-off clock pins, so a timing
  session on the spare and metal views warns of 54 unclocked register
  pins, all of them spare clocks (integration notes, section 9).
- The sign-off's DRC windows of the spare and metal revisions do not cover
  every cluster (runs s12, s13 and s16). The router's rule check of the
  metal revision's finish stage covers its whole spliced layout (run m02).
- The metal revision's crossing window is 64.0 ps with ``clk`` late and
  60.0 ps with ``axil_clk`` late (run s31), because revision 2's HEIGHT
  limit lies on the acceptance path from the HEIGHT register, which crosses
  from ``axil_clk`` in one ``clk`` period. Two timing edits of its patch
  hold it there; without them it allowed ``axil_clk`` only 7.4 ps late
  (runs m03, m04, integration notes, section 1.1). Its ``clk`` limit lies
  1.7 ps below the 1.0 GHz revision's 65.7 ps. The second edit uses a
  NAND2 and a NOR2 with their inputs joined as inverters, since the
  nearest cluster's one buffer serves the function.
- The metal revision's two rip-up windows remove 0.38 um of ``_0833_``'s
  M3 wiring, a dead end that covered the only M3 exit of a moved pin, and
  all 0.23 um of ``net18608``'s wiring, too short to join a new pin to
  (runs m03, m04).
- The 1.0 GHz revision needed no timing fix. The routed base fails no
  endpoint at 1.0 GHz in the flow's timing (run r04). Its one round pads
  the clock crossings, so that ``clk`` may arrive up to 65.7 ps after
  ``axil_clk`` at the pins, against 17.2 ps in the base (integration
  notes, section 1.1).
- The grade's static IR drop is 1.93% against the limit of 2.5% (run s27),
  and its setup slack +8.5 ps at SS after one round that touched 2.69% of
  the instances (run s27), so a faster grade has little room in either.
- The compact derivative's routed utilization is 69.0%, near the 70% that
  the project's own utilization check allows, and its global route needed
  two extra iterations to clear a first overflow of 39,172 tracks (run
  r04), with M5 near full along the pass channels as in run c01. A later change that adds
  logic to it has little routing room in the channels.
- The derivative's congestion maps come from the open tool's global route
  of its DEF, which derates M5 more than the router does, so the maps'
  percentages are not the router's (run c01).
- The compact derivative had no round on its clock crossings, so ``clk``
  may arrive at most 13.3 ps after ``axil_clk`` at its pins and
  ``axil_clk`` at most 43.4 ps after ``clk``, against 65.7 and 55.0 ps for
  the 1.0 GHz revision (integration notes, section 1.1, review row C8).
  Its ``clk`` pin loads 4.0 fF at SS, and the six revisions' 12.8 fF
  (review row C9).
- The base places its pins from its own layout, so the layout of run r04
  moved them along their edges against release 1.5, and chip integration
  must take the new pin map (integration notes, section 4.2). The compact
  derivative keeps the pin order of release 1.5's base
  (``compact/pin_order.txt``), which no longer equals the base's, and the
  pin order own check is run on the derivative only.
- Mutants 10, 91 and 93 survive the mutant check and stay undecided by
  proof, after proofs of 900 s and of 14,400 s at one thread. The longer
  proofs ended with no answer after about 9,800 s (verification, section
  3). The check's limits are met without them.
- The sign-off's rtl check rests on random cycles for 2,051 of 48,612
  compare points of the normalizing products in the base, the 1.0 GHz and
  spare revisions, 2,048 in the compact derivative and 628 of 14,134 in the
  four-pass pass, because the repairs rebuilt those products (runs s22 to
  s29). Its equiv check and the
  project's ECO proofs prove the routed netlists in full.
- The frozen check's touched share of the grade counts a cell that was
  both resized and moved twice.
- The 1.0 GHz round left the taps placed rather than fixed, and the
  grade's round moved one tap by 0.216 um. The tap rule still holds
  (review row G6).
- M8 runs only over the macros, and the rows are fed from the M9 straps
  (specification, section 11.3).
- The block is 86,000 cells against the estimate of 50,000, because a pass
  is 26,000 cells and not the estimated 12,000 (specification, section
  12).
- DRC is judged by the sign-off on 219 of the die's 1,092 windows of 10
  um, as it draws them. The macros are black boxes in DRC and LVS, and
  every figure that rests on their typical-only timing and power views is
  an estimate.
- In a plain OpenSTA session the shift constraints leave the gated flops
  untimed (integration notes, section 9).
- CI (``bash .ci/run``) passed in 8 min 22 s on a clean clone of commit
  4c194e2 alone on the machine, and in 9 min 21 s on a clean clone of
  commit bd0c52c, release 1.6, beside the builds of the release run s30,
  each with an empty home folder at a thread count of 4, and in 16 min 5 s on a clean
  clone of commit e8a64f3, on the repaired RTL, beside the metal
  revision's sign-off. Before the repair it passed in 19 min 56 s on a clean
  clone of commit
  401cb4b with an empty home folder, at a thread count of 4, alone on the
  machine, in 20 min 49 s on commit c5c7b05 beside the builds of run s14
  at 8 threads, and in 19 min 18 s on commit a5513c8 beside the builds of
  run s17. The source-only checks of register revision 2 (lock,
  design, bench, coverage and mutants on ``design_rev2.json``, 6 minutes)
  run beside the flow steps. It took 14 min 48 s alone on commit 2dae4f0,
  before the derivative's and the second design file's checks were added.
- Whole sign-offs run one after another in ``make signoff``, because one
  peaks at about 25 GB. Of the runs s22 to s29, two side by side fitted the
  machine's 47 GB only with ``-j 4`` on one of them, and a third beside
  them stopped the grade's first attempt.

14. Repository and build targets
================================

14.1 Folders
------------

The folders of the repository hold the items below.

================  ==============================================================
Folder            Contents
================  ==============================================================
``rtl/``          SystemVerilog RTL, one module per file
``tb/``           self-checking testbench and simulation models
``model/``        bit-exact Python reference model
``tests/``        model tests, generated test vectors (``tests/cases``), own
                  checks, mutant patches
``constraints/``  SDC for the modes ``func`` and ``shift``
``flow/``         floorplan, power grid, placement and later stages, one Tcl
                  script a stage, and the views
``eco/``          timing ECO rounds of the 1.0 GHz revision
``grade/``        timing ECO rounds of the 1.1 GHz grade
``compact/``      settings, floorplan, pin script and pin order of the compact
                  derivative
``spare/``        spare mix, cluster grid, insertion and picture of the spare
                  revision
``metal/``        metal patch of register revision 2 (generated by
                  ``scripts/metal_patch.py``) and its stages
``eco/rev2/``     RTL, testbench and model patches of register revision 2,
                  applied to a copy under ``build/rev2``
``p4/``           the four-pass derivative: its patches on register revision
                  2, the flows of its pass and top, and the own checks of the
                  hierarchy
``tools/``        tool-specific scripts and make includes, with the tool
                  versions
``signoff/``      sign-off configurations of the eight levels, locked limits
                  and open items
``doc/``          specification, interface, microarchitecture, review,
                  verification, integration notes, release
``runs/``         run table, run records, layout pictures and report excerpts
================  ==============================================================

14.2 Build targets
------------------

The targets of the root ``Makefile`` are listed below.

===========================  ============================================================
Command                      What it does
===========================  ============================================================
``make place``               synthesis, floorplan, global and detailed placement into
                             ``build/flow``
``make final``               clock trees, routing, final timing, GDS and the routed
                             picture of the base
``make eco``                 the 1.0 GHz revision from the routed base into
                             ``build/eco``, each round proved equal to the RTL
``make grade``               the 1.1 GHz grade from the 1.0 GHz revision into
                             ``build/grade``, each round proved equal to the RTL
``make grade-start``         the 1.0 GHz revision timed at 909 ps, with its failing
                             endpoints sorted into classes
``make compact``             the compact derivative from the base's synthesized netlist
                             to GDS and its routed picture, in ``build/compact`` (``make
                             compact-place`` through placement, ``make
                             compact-congestion`` the clock trees and the congestion
                             maps)
``make spare``               the spare revision from the routed 1.0 GHz revision into
                             ``build/spare`` (``make spare-plan`` the plan and its
                             figures alone)
``make metal``               register revision 2 on the spare revision's metal layers
                             into ``build/metal``, with its proof, the mask comparison,
                             the paths through the patch and the zoomed picture
``make rev2-sources``        the patched copy of the RTL, testbench and model under
                             ``build/rev2``
``make rev2-synth``          its synthesis
``make rev2-bench``          its bench runs through ``design_rev2.json``
``make p4-sources``          the four-pass copy under ``build/p4``, on register
                             revision 2, with its vectors
``make p4-bench``            its bench runs through ``design_p4.json``
``make p4-pass``             the hardened pass to GDS and views in ``build/p4_pass``
                             (``make p4-pass-place`` through placement)
``make p4-top``              the four-pass top on the pass's views to GDS in
                             ``build/p4_top`` (``make p4-top-place`` through
                             placement)
``make p4-own-checks``       the own checks of the hierarchy, on both levels and
                             their sign-off runs (also ``make own-checks
                             OWN_LEVEL=rmsc_p4``)
``make views``               hand-off views of the six revisions in ``build/flow/views``,
                             ``build/eco/views``, ``build/grade/views``,
                             ``build/compact/views``, ``build/spare/views`` and
                             ``build/metal/views``
``make crossing-slacks``     worst slacks between ``clk`` and ``axil_clk`` from a
                             revision's views (``CROSSING_FLOW``, default the grade)
``make own-checks``          the project's own checks on the base (``OWN_FLOW=build/eco
                             OWN_PERIOD=1000`` for the 1.0 GHz revision,
                             ``OWN_FLOW=build/grade OWN_PERIOD=909`` for the grade,
                             ``OWN_FLOW=build/compact OWN_PERIOD=1000
                             OWN_PIN_ORDER=compact/pin_order.txt OWN_FLOORPLAN_PCT=67``
                             for the derivative, ``OWN_FLOW=build/spare OWN_PERIOD=1000``
                             for the spare revision, and for the metal revision the
                             settings ``OWN_METAL`` of the Makefile);
                             ``OWN_LEVEL=rmsc_p4`` for the four-pass derivative's
                             hierarchy
``make signoff``             every level from a clean checkout to GDS and views, the
                             own checks of the six revisions in two streams, the whole
                             sign-offs of all eight levels one after another under the
                             sign-off's release bars (``RELEASE_FLAGS``, by default
                             ``--release``, under which an open item in
                             ``signoff/pending`` fails), and the four-pass
                             derivative's own checks
``make signoff-released``    as ``make signoff``, with the whole sign-offs of the
                             four-pass pass and top alone, and the comparison of the
                             six revisions' input files and routed DEFs with release
                             1.6 (``runs/release_1.6_inputs.sha256``,
                             ``runs/release_1.6.sha256``), for a release that leaves
                             them unchanged
``make release-inputs``      writes the checksums of the released inputs from the
                             release 1.6 commit
``make bench``               every testbench run in both simulators
``make ci``                  the CI set: sign-off design, bench, coverage and mutant
                             checks, model and check tests, the flow through global
                             placement with its equivalence proof, the early sign-off and
                             the floorplan target check, the same early sign-off and
                             target check on the compact derivative's placement, the
                             four-pass pass to its views and its top through
                             placement with the early sign-off of both, and beside
                             them the source-only checks of register revision 2 and
                             of both four-pass levels
``bash .ci/run``             installs what CI needs, then runs ``make ci``
===========================  ============================================================

The flow runs at the default ``THREADS=8``. The stages' content stamps
record the thread count, so a call with another count rebuilds the layouts
from synthesis on. ``build/`` may be a link to a folder outside the
checkout. Test vectors are made by ``python3 tests/cases/generate.py`` from
the model and are committed.

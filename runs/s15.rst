.. ===========================================================================
.. s15.rst: release run of release 1.3 from a clean checkout
.. ===========================================================================

====================================================================
Run s15: make signoff of Release 1.3 from a Clean Checkout, Passed
====================================================================

``make signoff THREADS=8`` was run in a fresh clone of commit ad43278 with
an empty build folder. It rebuilt the six revisions from the committed
files, compared the four released revisions' inputs and routed DEFs with
release 1.2, signed off the spare and metal revisions whole one after the
other, and ran the own checks of all six beside them. It ended with exit
status 0 after 9,205 s (153 minutes). Commit ad43278 holds the record
rows of both new revisions (runs s12 and s13), so this run is the release
run of release 1.3.

1. Builds
=========

The six layouts and their views took 42 minutes. Every routed DEF equals
the one that was signed off before, as listed below
(``runs/release_1.3.sha256``).

==================  ================================================================  ==========================
Revision            SHA-256 of the routed DEF                                         Against
==================  ================================================================  ==========================
Base                129a8dcd47e1ea7e4f55b5204208b043c5b419a9207fb95da0c869cca03d94de  release 1.2, equal
1.0 GHz revision    388fb13646b22ec975425efaecf02ffbd0a70ee32bfd6c13cf597c28c82eee42  release 1.2, equal
1.1 GHz grade       737e41a24bf72b561ee07d512abeaa2499833ab911df3cf8057e794f6774e6f8  release 1.2, equal
Compact derivative  636288e1876875466eec5074e4a263060b8cd4f8d258992cbd359591dd346dd3  release 1.2, equal
Spare revision      df8450b7e9affea3844366f0777ed6c57e90b605166b6e7f14ee6eb1fe92ff97  runs s12 and s14, equal
Metal revision      246267be9cf5cd8e11a98b2fb0928bcb1393856bad5718fa5204dfb557e8f5c3  runs s13 and s14, equal
==================  ================================================================  ==========================

The 225 released input files equal those of release 1.2
(``runs/release_1.2_inputs.sha256``). The metal patch's proofs passed
again: the revision 2 synthesis against its RTL in 37 s, and the routed
metal netlist against that synthesis in 72 s. The mask comparison gave the
nine masks of run m01 (M1 to M5, V1 to V4).

Make warns while it reads the revision 2 synthesis rules that
``tools/metal_equivalence.mk`` overrides the recipe of the proof's stamp
``build/rev2/flow/equivalence/passed`` that ``tools/equivalence.mk``
defines for every build folder. The overriding recipe is the one that ran
(the equivalence stage of the revision 2 synthesis, in the log); the warning was also
printed in run s14 and is left as it is.

2. Sign-offs
============

The two whole sign-offs ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2744 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=126.13 period_ns=1 setup_slack_ns=0.054604 hold_slack_ns=0.007485 ... touched_share=0.0099037
   SIGNOFF PASS rmsc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 2634 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=85793 ... wire_length_um=7.7131e+05 power_mw=126.13 period_ns=1 setup_slack_ns=0.054604 hold_slack_ns=0.007485 ...
   SIGNOFF PASS rmsc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The spare revision's sign-off took 46 minutes and the metal revision's 44.
Every recorded figure of both equals the one of runs s12 and s13, and the
record check passed in both. The verdicts count the record check among
the 30 checks.

3. Own checks
=============

The own checks of all six passed, 183 of 183: 30 each for the base, the
1.0 GHz revision, the grade and the spare and metal revisions, and 33 for
the compact derivative. The SLVT share is 17.68%, 17.65%, 17.72%, 14.93%,
17.47% and 17.47% in that order. They run one after another, so ``make
signoff`` waited for them 21 minutes after its last sign-off. The run
ended with the comparison below.

.. code-block:: text

   Released inputs against release 1.2:
   225 files equal
   Against release 1.2:
   build/flow/6_final.def: OK
   build/eco/6_final.def: OK
   build/grade/6_final.def: OK
   build/compact/6_final.def: OK
   exit 0 after 9205 s

4. Not run
==========

The four released revisions were not signed off again in this run, since
their inputs and routed DEFs equal release 1.2's, which run s11 signed off
whole; ``make signoff-all`` would sign off all six. The run was made with
no other job on the machine.

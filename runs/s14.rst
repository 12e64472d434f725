.. ===========================================================================
.. s14.rst: release run of the six revisions from a clean checkout
.. ===========================================================================

==================================================================
Run s14: make signoff of Six Revisions from a Clean Checkout, Open
==================================================================

``make signoff`` was run in a fresh clone of commit 8e08ade with an empty
build folder, at 8 threads, beside the CI run and other work on the
machine. It rebuilt the six revisions from the committed files, signed off
the spare and metal revisions whole one after the other, ran the own checks
of all six beside them, and compared the four released revisions with
release 1.2. The run does not make a release, because commit 8e08ade lacks
the metal revision's row in ``runs/signoff.csv``, which run s13 wrote later.

1. Builds
=========

The six layouts and their views took 60 minutes. Every routed DEF equals
the one that was signed off before, as listed below.

==================  ================================================================  ==========================
Revision            SHA-256 of the routed DEF                                         Against
==================  ================================================================  ==========================
Base                129a8dcd47e1ea7e4f55b5204208b043c5b419a9207fb95da0c869cca03d94de  release 1.2, equal
1.0 GHz revision    388fb13646b22ec975425efaecf02ffbd0a70ee32bfd6c13cf597c28c82eee42  release 1.2, equal
1.1 GHz grade       737e41a24bf72b561ee07d512abeaa2499833ab911df3cf8057e794f6774e6f8  release 1.2, equal
Compact derivative  636288e1876875466eec5074e4a263060b8cd4f8d258992cbd359591dd346dd3  release 1.2, equal
Spare revision      df8450b7e9affea3844366f0777ed6c57e90b605166b6e7f14ee6eb1fe92ff97  run s12, equal
Metal revision      246267be9cf5cd8e11a98b2fb0928bcb1393856bad5718fa5204dfb557e8f5c3  run s13, equal
==================  ================================================================  ==========================

The 225 released input files equal those of release 1.2
(``runs/release_1.2_inputs.sha256``), and the metal patch's proof passed
again (revision 2 synthesis against its RTL in 36 s, the routed metal
netlist against that synthesis in 68 s).

2. Sign-offs
============

The two whole sign-offs ended as follows.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmsc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rmsc_metal: run once with --record, and commit it
   SIGNOFF FAIL rmsc_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The spare revision took 41 minutes and the metal revision 40. Every
figure of the metal revision equals the one that run s13 recorded (setup
slack 0.054604 ns, hold slack 0.007485 ns, 126.13 mW, 771,314 um of wire,
85,793 synthesized cells). Its only failure is the missing row: the run
was started on commit 8e08ade while run s13 was still going, and s13's
rows were committed afterwards (commit 9fdae2c).

3. Own checks
=============

The own checks of all six passed, 183 of 183 (30 for the base, the
1.0 GHz revision, the grade and the spare and metal revisions each, 33
for the compact derivative). They run one after another, about 19 minutes
each, so ``make signoff`` waited for them 26 minutes after its last
sign-off. The whole run took 167 minutes and ended with make's error for
the metal revision's verdict, after it printed the comparison below.

.. code-block:: text

   Released inputs against release 1.2:
   225 files equal
   Against release 1.2:
   build/flow/6_final.def: OK
   build/eco/6_final.def: OK
   build/grade/6_final.def: OK
   build/compact/6_final.def: OK

4. Metal sign-off again
=======================

The metal revision's whole sign-off was run again in the same build
folder on commit a70873a, which holds run s13's row and differs from
8e08ade only in documents, run records, ``tools/README.rst`` and an option
of the patch generator, whose default output is the committed patch. It
took 52 minutes.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmsc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

5. Open
=======

Release 1.3 is not made, because no single commit was run through ``make
signoff`` with both record rows in place. The own checks should run side
by side to shorten that run.

.. ===========================================================================
.. s11.rst: release run of the four revisions from a clean clone
.. ===========================================================================

========================================================
Run s11: Release Run, Four Revisions from a Clean Clone
========================================================

``make signoff`` was run in a fresh clone of commit a1ba3f2, the release
commit of release 1.2, with an empty build folder, at the fixed thread
count of 8. It built the base from the RTL to GDS, the 1.0 GHz revision by
``make eco`` and the 1.1 GHz grade by ``make grade``, each round with its
equivalence proof, the compact derivative by ``make compact`` from the
base's synthesized netlist, and the views of the four revisions. It then
ran the whole sign-off of each revision without ``--record``, one after
another, so that the record check compared every main figure with
``runs/signoff.csv``; the own checks of the four revisions ran beside the
first sign-off. It ended by printing the checksums of the four routed DEFs
and comparing the three released ones with release 1.1.

The run took 188 minutes (11,273 s): 30 minutes for the four layouts and
their views, then 44, 41, 40 and 33 minutes for the whole sign-offs of the
base, the 1.0 GHz revision, the grade and the derivative, whose DRC checks
ended after 2,611, 2,462, 2,357 and 1,949 s. The own checks ended 72
minutes into the run.

The four sign-offs ended in SIGNOFF PASS, and the record check passed in
each.

.. code-block:: text

   signoff 1.6d: rmsc (block, asap7)
   PASS  drc          3 of 3 items passed, 2611 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: rmsc_eco (block, asap7)
   PASS  frozen       6 of 6 items passed, 799 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: rmsc_1100 (block, asap7)
   PASS  frozen       6 of 6 items passed, 719 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmsc_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: rmsc_compact (block, asap7)
   PASS  ir           2 of 2 items passed, 1733 s
   PASS  drc          3 of 3 items passed, 1949 s
           note: the deck ran on 164 of the die's 816 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=78625 core_area_um2=76187 cell_area_um2=13156 wire_length_um=7.2533e+05 power_mw=125.73 period_ns=1 setup_slack_ns=0.063355 hold_slack_ns=0.008167 ...
   SIGNOFF PASS rmsc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's verdict counts 29 checks against run s10's 28, because
the record check, which s10 wrote with ``--record``, now compared its 19
figures and passed. The IR drop of each revision was as before: 2.11% and
1.99% on ``VDD`` and ``VSS`` for the base, 2.20% and 2.08% for the 1.0 GHz
revision, 2.42% and 2.28% for the grade, and 1.69% and 1.79% for the
derivative.

The routed DEFs of the three released revisions are byte for byte those
of release 1.1 (``runs/release_1.1.sha256``), and that of the derivative
is the one that run s10 signed off (runs c01 and s10).

.. code-block:: text

   Routed DEFs of the four revisions:
   129a8dcd47e1ea7e4f55b5204208b043c5b419a9207fb95da0c869cca03d94de  build/flow/6_final.def
   388fb13646b22ec975425efaecf02ffbd0a70ee32bfd6c13cf597c28c82eee42  build/eco/6_final.def
   737e41a24bf72b561ee07d512abeaa2499833ab911df3cf8057e794f6774e6f8  build/grade/6_final.def
   636288e1876875466eec5074e4a263060b8cd4f8d258992cbd359591dd346dd3  build/compact/6_final.def
   Against release 1.1:
   build/flow/6_final.def: OK
   build/eco/6_final.def: OK
   build/grade/6_final.def: OK
   RELEASE EXIT 0 after 11273 s

The own checks gave 30 results on each released layout and 33 on the
derivative's, every one PASS, with the figures of the verification
table (verification, section 4): the SLVT share of 17.68%, 17.65%, 17.72%
and 14.93%, the clock spread of 33.4 ps in the released revisions and
40.5 ps in the derivative, and the derivative's pin order checks.

.. code-block:: text

   slvt_share                   slvt_pct=14.93                 28     PASS
   clock_spread                 worst_slow_ps=40.5             60     PASS
   pin_order_edges              pins_off_edge=0                0      PASS
   pin_order_sequence           pins_out_of_order=0            0      PASS
   pin_order_pins               pins_unmatched=0               0      PASS

DRC was judged on the windows that the sign-off draws, and the macros were
black boxes in DRC and LVS.

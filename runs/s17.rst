.. ===========================================================================
.. s17.rst: release run of release 1.4
.. ===========================================================================

===================================
Run s17: Release Run of Release 1.4
===================================

``make signoff THREADS=8`` ran in a fresh clone of commit a5513c8 with an
empty build folder, and ended with exit status 0 after 6,437 s (107
minutes). CI ran beside it on another clean clone of the same commit.

1. Steps
========

The run's phases, taken from the times of its logs, follow.

==================================================  =========  ======================
Phase                                               Minutes    Result
==================================================  =========  ======================
six layouts, proofs, pictures and views             44         built, no make warning
whole sign-off of the metal revision                50         SIGNOFF PASS, 30
own checks of the six, in two streams beside it     63         183 of 183 pass
waiting for the own checks after the sign-off       13
comparison with release 1.3                         under 1    240 files, 5 DEFs equal
==================================================  =========  ======================

The log holds no warning at all, where run s15 printed make's two lines
on an overridden recipe. The own checks ended 13 minutes after the sign-off,
against 21 minutes in run s15 with two sign-offs, and their two streams
slowed the sign-off from 45 minutes in run s16 to 50.

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 893 s
   PASS  rtl          7 of 7 items passed, 1787 s
   PASS  ir           2 of 2 items passed, 2204 s
   PASS  drc          3 of 3 items passed, 3011 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmsc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Released inputs against release 1.3:
   240 files equal
   The five unchanged revisions against release 1.3:
   build/flow/6_final.def: OK
   build/eco/6_final.def: OK
   build/grade/6_final.def: OK
   build/compact/6_final.def: OK
   build/spare/6_final.def: OK
   exit 0 after 6437 s

2. Figures
==========

The metal revision's figures equal those of run s16, and its record check
passed all 19 figures against the rows of that run. Its routed DEF is that
of run m02.

======================================  ======================
Figure                                  Run s17
======================================  ======================
setup WNS at SS, func                   +54.6 ps
hold WNS at FF, func                    +7.5 ps
power at the workload, SS               126.1 mW
IR drop, worst rail                     2.20%, 13.9 mV (VDD)
wire length                             771,321 um
SLVT share (own checks)                 17.47%
own checks of the metal revision        30 of 30 pass
======================================  ======================

``runs/release_1.4.sha256`` holds the six routed DEFs' checksums. The five
unchanged ones equal release 1.3's, and the metal revision's is
0c6957872edf0d37faac89f9e7d8991e2ab4e3c68c88931fe7822b0d3373bc37, as in
runs m02 and s16.

3. CI
=====

``HOME= THREADS=4 bash .ci/run`` on a clean clone of a5513c8 passed in
19 min 18 s, beside the layouts of this run at 8 threads.

4. Not run
==========

The five unchanged revisions were not signed off again, because their
inputs and routed DEFs equal release 1.3's. The DRC deck ran on 219 of the
die's 1,092 windows, as in run s16.

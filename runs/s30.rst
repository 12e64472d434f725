.. ===========================================================================
.. s30.rst: make signoff of release 1.6 from a clean checkout
.. ===========================================================================

==========================================================
Run s30: make signoff of Release 1.6 from a Clean Checkout
==========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit bd0c52c with an
empty build folder. It built every level from the committed files to GDS
and views, ran the own checks of the six revisions in two streams beside
the sign-offs, signed off all eight levels whole one after another under
the sign-off's release bars (``--release``), and then ran the four-pass
derivative's own checks. It ended with exit status 0 after 7,347 s
(2 h 2 min), with no make warning in its log and a peak of 17.8 GB in one
process.

.. code-block:: text

   SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_p4_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_p4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   EXIT 0 after 7347 s

Every report has ``"release": true``, and the record check of each level
passed against the rows of runs s22 to s28 and s31 in
``runs/signoff.csv``.

The steps took the times below, from the times of their outputs.

===================================  ==========
Step                                 Minutes
===================================  ==========
builds and views of every level      19
sign-off of the base                 17
sign-off of the 1.0 GHz revision     17
sign-off of the 1.1 GHz grade        18
sign-off of the compact derivative   8
sign-off of the spare revision       16
sign-off of the metal revision       13
sign-off of the four-pass pass       4
sign-off of the four-pass top        6
own checks of the hierarchy          4
===================================  ==========

The own checks of the six revisions ended 27 minutes after the builds,
during the base's and the 1.0 GHz revision's sign-offs, and pass 183 of
183 (30 on each revision and 33 on the compact derivative), with no FAIL
line in any report and the hand-off SDC at 0.00 ps on all six. The
hierarchy's own checks pass 30 of 30.

Figures
=======

Each figure below was read from the level's ``report.json``.

==================  =============  ========  =======  =====  ========  =======
Level               Verdict        Setup,    Hold,    IR     Power,    Placed
                                   SS (ps)   FF (ps)  drop   SS        cells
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

Routed DEFs
===========

``runs/release_1.6.sha256`` holds the SHA-256 of the eight routed DEFs,
written by ``sha256sum`` on this run's build folder. The pass's DEF is
byte for byte release 1.5's (``runs/release_1.5.sha256``). For the other
seven, the full checksums of the earlier build that runs s22 to s28, s31
and d05 judged were not kept; their first eight and last four hex digits,
which were kept, agree with this run's, and the record checks find the
same figures.

CI
==

CI (``HOME= THREADS=4 bash .ci/run``) passed on a clean clone of the same
commit in 9 min 21 s, beside this run's builds, with 216 model and check
tests.

Earlier attempts
================

Two earlier starts of this release run did not end:

- On commit 7d31a7d, the first start signed off the base (29 checks) and
  the 1.0 GHz revision (30 checks) under the release bars, and was then
  stopped by a command meant for a separate run of the metal revision's
  sign-off and own checks, whose pattern also matched the release run's
  make recipe. Processes are since stopped by their process ID only.
- On commit bd0c52c, the second start was ended at its clock tree stage
  when the machine was shut down.

Not checked
===========

The run does not compare the six revisions with an earlier release, since
their layouts are new on the repaired RTL. ``make signoff-released``,
which makes that comparison, was moved to this release afterwards and run
on this run's build (run s32).

.. ===========================================================================
.. s21.rst: make signoff of release 1.5 from a clean checkout
.. ===========================================================================

=========================================================
Run s21: make signoff of Release 1.5 from a Clean Checkout
=========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit c369eea with an
empty build folder. Commit c369eea adds two things to commit 2121c6f of
run s20: the four-pass model's own tests (verification, section 2) and
``make own-checks OWN_LEVEL=rmsc_p4``. Neither changes an input of a
layout. The run built every level of the six released revisions and of the
four-pass derivative from the committed files, ran the released revisions'
own checks in two streams beside the derivative's sign-offs, signed off
the pass and then the top whole in their default folders, ran the
derivative's own checks, and compared the six released revisions with
release 1.4. It ended with exit status 0 after 2,798 s, with no make
warning in its log.

.. code-block:: text

   SIGNOFF PASS rmsc_p4_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_p4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   Released inputs against release 1.4:
   254 files equal
   Routed DEFs of the six released revisions against release 1.4:
   build/flow/6_final.def: OK
   build/eco/6_final.def: OK
   build/grade/6_final.def: OK
   build/compact/6_final.def: OK
   build/spare/6_final.def: OK
   build/metal/6_final.def: OK
   Routed DEFs of the four-pass derivative:
   252a29b836505d4ca46c0755b518f895f92b6e8b137e30d72888f844414f6358  build/p4_pass/6_final.def
   7cd4a94c071497f73befcec30069fd6c559d39b4e1bb87d2c1ca4791f7778218  build/p4_top/6_final.def
   EXIT 0 after 2798 s

The steps took the times below, from the times of their outputs.

===================================  ==========
Step                                 Minutes
===================================  ==========
builds and views of every level      21
sign-off of the pass                 7
sign-off of the top                  11
own checks of the hierarchy          3
released own checks after that       5
===================================  ==========

The derivative's DEFs are byte for byte those of runs s18, s19 and s20,
and its own checks pass 30 of 30, as in run d03. The released revisions'
own checks pass 183 of 183, with no FAIL line in any of the seven reports.
``runs/release_1.5.sha256`` holds the eight DEF checksums. CI
(``HOME= THREADS=4 bash .ci/run``) passed on a clean clone of the same
commit in 13 min 10 s, beside this run, with the pytest suite at 216
tests.

Not checked
===========

The six released revisions were not signed off again, since their inputs
and routed DEFs equal release 1.4's.

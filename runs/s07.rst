.. ===========================================================================
.. s07.rst: whole sign-off of the 1.0 GHz revision with the record, passed
.. ===========================================================================

=====================================================
Run s07: Whole Sign-off of the 1.0 GHz Revision, Pass
=====================================================

Run s05 judged the 1.0 GHz revision in one whole run with ``--record`` but
failed power, whose workload ran at the base's period. After the fix of the
workload (commit 9cfc2c5), ``signoff run signoff/rmsc_eco.toml --record``
was run again on the same layout, the one that runs s05 and s06 signed
off, at commit 5b6004a. It took 38 minutes and ended in SIGNOFF PASS with
29 checks, and it wrote ``runs/signoff.csv`` again with every figure
unchanged.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  power        4 of 4 items passed, 1255 s
   PASS  ir           2 of 2 items passed, 1756 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=126.12 period_ns=1 setup_slack_ns=0.054604 hold_slack_ns=0.007486 ... touched_share=0.0015548
   SIGNOFF PASS rmsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not judged in a run that records. Run s06 judged it
on the same figures and passed.

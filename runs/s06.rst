.. ===========================================================================
.. s06.rst: release run, make signoff from a clean checkout, both revisions
.. ===========================================================================

=======================================================
Run s06: Release Run, Both Revisions from a Clean Clone
=======================================================

``make signoff`` was run in a fresh clone of commit 8cdfd1a with an empty
build folder, at the fixed thread count of 8. It built the base from the
RTL to GDS, the 1.0 GHz revision from the routed base by ``make eco`` with
the equivalence proof of its round, and the views of both revisions. It then
ran the whole sign-off of each revision, without ``--record``, so that the
record check compared every main figure with ``runs/signoff.csv``, and the
own checks of each. The run took 106 minutes in all, of which each whole
sign-off took 33 minutes.

Both sign-offs ended in SIGNOFF PASS, and the record check passed in both.

.. code-block:: text

   signoff 1.6d: rmsc (block, asap7)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1973 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: rmsc_eco (block, asap7)
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed, 1986 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The routed DEF of each revision is byte for byte the one that runs s04 and
s05 signed off, and every recorded figure is equal. The main figures of both
revisions follow.

=================================  ==================  ==================
Figure                             Base                1.0 GHz
=================================  ==================  ==================
clk period                         1.0417 ns           1.000 ns
setup slack, func, SS              +96.3 ps            +54.6 ps
hold slack, func, FF               +5.2 ps             +7.5 ps
placed cells                       96,968              97,119
cells added, removed, resized,     \-                  151, 0, 0, 0
moved from the base
power at the workload, SS          123.5 mW            126.1 mW
IR drop, SS                        2.11%               2.20%
wire length                        770,311 um          770,444 um
DRC and router markers             0 / 0               0 / 0
=================================  ==================  ==================

The own checks then gave 30 results on each layout, every one PASS, with
the same figures as the own checks of runs s04 and s05 (verification,
section 4). Among them are the SLVT share (17.68% and 17.65%), the scan
shift of all 16 chains, the reset of both netlists, and the three view
checks.

.. code-block:: text

   scan_shift                   failing_chains=0               0      PASS
   slvt_share                   slvt_pct=17.65                 28     PASS
   m7_free                      shapes_on_reserved=0           0      PASS
   lef_m7_open                  obstructions_on_reserved=0     0      PASS
   liberty_late_slow            worst_gap_ps=0.99              1.5    PASS
   make signoff: exit 0 after 6376 s

Both runs compared the project's copy of the limits with the lock (check
``lock``, passed). DRC was judged on the windows that the sign-off draws, and the macros were
black boxes in DRC and LVS.

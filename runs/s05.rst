.. ===========================================================================
.. s05.rst: whole sign-off of the 1.0 GHz revision, recorded
.. ===========================================================================

===================================================
Run s05: Whole Sign-off of the 1.0 GHz Revision
===================================================

``signoff run signoff/rmsc_eco.toml --record`` was run on the layout that
``make eco`` built from the routed base with ECO round 1 (run e01), on
commit d10a7cd. The configuration includes the locked limits, reads the
constraints with ``clk`` at 1,000 ps and ``axil_clk`` at 2,000 ps, and
freezes the logic, the clock tree, the ports, the pins, their order and the
outline against the base's routed DEF. The run took 59 minutes.

Every check passed except power, and the IR drop check then had no power
figure to work from. The bench's workload ran ``clk`` at the base's period,
because the bench takes its period from the design description's first
clock.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 975 s
   PASS  slack        36 of 36 items passed, 928 s
   FAIL  power        3 of 4 items passed, 1914 s
           fail period/clk: the workload test=workload runs clk at 1.042 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 1914 s
   PASS  drc          3 of 3 items passed, 3519 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rmsc_eco (not signed off): 27 passed; failed: power, ir

The configuration's power workload now passes the bench a period of
1.0 ns (commit 9cfc2c5), and ``--only power,ir --record`` was run again on
the same layout. Both passed, and the power figure was added to the
record.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1276 s
   PASS  ir           2 of 2 items passed, 1862 s
   figures: power_mw=126.12

The main figures of the revision follow, beside those of the base (run
s04).

===============================  ==========================  ==========================
Figure                           Base, s04                   1.0 GHz, s05
===============================  ==========================  ==========================
clk period                       1.0417 ns                   1.000 ns
setup slack, func, SS / TT / FF  +96.3 / +288.1 / +350.9 ps  +54.6 / +246.9 / +309.0 ps
hold slack, func, SS / TT / FF   +24.9 / +15.5 / +5.2 ps     +24.9 / +15.5 / +7.5 ps
cells added / removed            \-                          151 / 0
cells resized / moved            \-                          0 / 0
touched share (goal 4%)          \-                          0.16%
placed cells                     96,968                      97,119
utilization                      51.68%                      51.69%
power at the workload, SS        123.5 mW                    126.1 mW
IR drop, SS                      2.11% (13.3 mV)             2.20% (13.9 mV)
clock skew / port skew           25.0 / 15.7 ps              25.0 / 15.7 ps
DRC and router markers           0 / 0                       0 / 0
===============================  ==========================  ==========================

The worst hold path at FF now ends at a write-data pin of a pass 1 macro,
at +7.5 ps. The crossing from ``axil_clk`` to ``clk`` reads +40.5 ps at
FF, against +5.2 ps in the base. The rtl check rests on random cycles for
the same 2,049 compare points as in the base. The release run judges the
whole revision in one run.

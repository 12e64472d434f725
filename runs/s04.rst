.. ===========================================================================
.. s04.rst: whole sign-off of the base with the outline goal, recorded
.. ===========================================================================

==============================================
Run s04: Whole Sign-off of the Base, Recorded
==============================================

The limits were copied again from the lock, which now holds the outline as
a goal (die area at most 105,000 um2). The base was then rebuilt from the
committed files by ``make final`` from the synthesized netlist on, and
``signoff run signoff/rmsc.toml --record`` was run on it, on commit
7ecff25 (RTL b715ee3, layout scripts of 9ab5666). ``signoff/pending`` was
empty. The run took 70 minutes, while other jobs shared the machine, and
ended in SIGNOFF PASS with 28 checks passed. The rebuilt layout gave the
same figures as run s02, so ``runs/signoff.csv`` was rewritten unchanged.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 388 s
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  slack        36 of 36 items passed, 826 s
   PASS  rtl          7 of 7 items passed, 2050 s
           note: not a full proof: 2049 of 48603 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 2345 s
   PASS  clocks       16 of 16 items passed, 2489 s
   PASS  ir           2 of 2 items passed, 3636 s
   PASS  drc          3 of 3 items passed, 4230 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below.

===============================  ==================================
Figure                           Value
===============================  ==================================
setup slack, func, SS            +96.3 ps
hold slack, func, FF             +5.2 ps
die area (goal at most 105,000)  104,878 um2
placed cells                     96,968
utilization                      51.7%
power at the workload, SS        123.5 mW, of which macros 99.6 mW
IR drop, SS                      2.11% (13.3 mV)
clock skew / port skew           25.0 ps / 15.7 ps
coverage, lines / branches       99.8% / 99.4%
mutants, all / control           96.7% / 90.0%
DRC and router markers           0 / 0
===============================  ==================================

The record check is not judged in a run that records. It is judged by the
next whole run without ``--record``. The rtl check rests on random cycles
for 2,049 compare points of the normalizing products, which repair on the
routed layout rebuilt. The equiv check, which compares the synthesized
netlist with the routed one, proved every point.

The project's own checks passed on the same layout, in
``build/own_checks_s04`` (verification, section 4).

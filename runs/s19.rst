.. ===========================================================================
.. s19.rst: sign-off of the four-pass derivative's top
.. ===========================================================================

=================================================
Run s19: Sign-off of the Four-Pass Top rmsc_p4
=================================================

The top's layout of run d02 was judged whole with
``signoff run signoff/rmsc_p4.toml`` at 8 threads, on commit 27454bd,
after the pass's run s18 in its default folder. It ended in SIGNOFF PASS with 30 checks in 10
minutes, the levels check finding run s18's PASS on the same GDS and RTL.
The run before it, on the same layout, wrote the top's figures with
``--record`` and failed only ``levels``, because it found a stale pass run
from before the reset bypass changed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed, 30 s
   PASS  bench        14 of 14 items passed, 38 s
   PASS  rtl          6 of 6 items passed, 62 s
   PASS  power        4 of 4 items passed, 136 s
   PASS  ir           2 of 2 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 224 s
           note: traced to their pins, and not checked inside: rmsc_p4_pass
   PASS  mutants      2 of 2 items passed, 276 s
   PASS  drc          3 of 3 items passed, 516 s
           note: the deck ran on 273 of the die's 1364 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_passes=4 bench_pixels_per_clock=0.99659 bench_latency_cycles=12390 synth_cells=7769
            die_area_um2=1.3304e+05 power_mw=159.34 period_ns=1 setup_slack_ns=0.007807
            hold_slack_ns=0.014029 latency_slack_cycles=1
   SIGNOFF PASS rmsc_p4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures follow. The top is timed with the passes' views, so its
slack leaves out the paths inside the passes, which the pass's run and the
flat timing of the own checks (run d03) cover.

================================  ====================================
Figure                            rmsc_p4 (s19)
================================  ====================================
setup WNS at SS, func             +7.8 ps
hold WNS at FF, func              +14.0 ps
die                               430.704 x 308.880 um, 133,036 um2
clock latency, skew               361.9 ps, 28.1 ps
port skew                         13.2 ps
cells of the top                  7,769 synthesized, 10,535 placed
cells of both levels              113,898 logic cells
power at the workload, SS         159.3 mW, of which macros and passes
                                  155.7 mW
IR drop of the top's own cells    1.80%, 11.3 mV
latency                           12,390 clocks, 1 clock of margin
throughput                        0.99659 pixels a clock
================================  ====================================

The worst setup path at SS is the one from ``rst_n`` to the synchronizer's
first flop, under the one-period bound of the constraints (run d02).

Not checked
===========

The DRC deck ran on 273 of the top's 1,364 windows, and the LVS traced the
passes to their pins only, since each pass's GDS was judged in run s18.
Three mutants survive, of the kinds that the released RTL left
(verification, section 1.2).

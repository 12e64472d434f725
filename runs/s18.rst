.. ===========================================================================
.. s18.rst: sign-off of the hardened pass of the four-pass derivative
.. ===========================================================================

====================================================
Run s18: Sign-off of the Hardened Pass rmsc_p4_pass
====================================================

The pass's layout of run d01 was judged whole with
``signoff run signoff/rmsc_p4_pass.toml`` at 8 threads, on commit
bae20c0, in its default folder, where the top's levels check finds it. It ended in SIGNOFF PASS
with 29 checks in 8 minutes. An earlier whole run on the same layout, made
with ``--record`` before the top's reset bypass changed (the bench's
RTL, section 17.2 of the specification), wrote the pass's 17 figures to
``runs/signoff.csv``, and this run's record check compared against them.

.. code-block:: text

   PASS  bench        10 of 10 items passed, 76 s
           note: tested through a level above, as rmsc_tb.dut.g_pass[0].u_pass, ... g_pass[3].u_pass
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  slack        36 of 36 items passed, 110 s
   PASS  rtl          7 of 7 items passed, 322 s
           note: not a full proof: 628 of 14134 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 402 s
   PASS  drc          3 of 3 items passed, 466 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 492 s
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_passes=4 bench_pixels_per_clock=0.99659 bench_latency_cycles=12390 synth_cells=26559
            die_area_um2=25888 cell_area_um2=4062 power_mw=34.101 period_ns=1 setup_slack_ns=0.060653
            hold_slack_ns=0.013704
   SIGNOFF PASS rmsc_p4_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures follow.

================================  ==============================
Figure                            rmsc_p4_pass (s18)
================================  ==============================
setup WNS at SS, func             +60.7 ps
hold WNS at FF, func              +13.7 ps
outline                           88.128 x 293.76 um, 25,888 um2
utilization                       60.0%
cells                             26,559 synthesized, 31,034 placed
power at the workload, SS         34.1 mW, of which macros 27.4 mW
IR drop, worst rail               1.62%, 10.2 mV (share 2.25%)
coverage                          3 of 3 items
mutants                           29 of 30 caught, 14 of 20 in control logic
================================  ==============================

The pass is tested where it stands, by seven runs of the derivative's
bench, and its power is that of pass 0 under the workload.

Not checked
===========

The DRC deck ran on 54 of the pass's 270 windows. The rtl check rests 628
compare points of the channels' multipliers on random runs, as in the
released block. Seven mutants survive (verification, section 1.2), and
the control draw is at its bar of 14.

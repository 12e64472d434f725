.. ===========================================================================
.. s02.rst: whole sign-off of the routed base, SIGNOFF PASS
.. ===========================================================================

=========================================
Run s02: Whole Sign-off, Base at 960 MHz
=========================================

``signoff run signoff/rmsc.toml --record`` was run on the routed layout of
run r03 (RTL b715ee3, flow 9ab5666), with ``signoff/pending`` empty. It took
37 minutes and ended in SIGNOFF PASS. The figures were written to
``runs/signoff.csv`` for the record check of later runs.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 399 s
   PASS  mutants      2 of 2 items passed, 419 s
   PASS  crossings    4 of 4 items passed, 471 s
   PASS  electrical   13 of 13 items passed, 733 s
   PASS  slack        36 of 36 items passed, 765 s
   PASS  gatesim      18 of 18 items passed, 800 s
   PASS  lvs          7 of 7 items passed, 958 s
   PASS  power        4 of 4 items passed, 1158 s
   PASS  rtl          7 of 7 items passed, 1201 s
   PASS  clocks       16 of 16 items passed, 1460 s
   PASS  ir           2 of 2 items passed, 1643 s
   PASS  routing      6 of 6 items passed, 1839 s
   PASS  drc          3 of 3 items passed, 2227 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against run s01, the port buffers removed the 50 electrical findings, and
the listed constant and unread bits cleared the structure check. The main
figures of both runs are compared below.

================================  ===========  ===========
Figure                            s01          s02
================================  ===========  ===========
setup slack, SS                   +58.6 ps     +96.3 ps
hold slack, FF                    +6.6 ps      +5.2 ps
clock skew / port skew            30.5 / 17.4  25.0 / 15.7 ps
clock slew at TT                  34.9 ps      34.0 ps
IR drop                           1.83%        2.11%
power, workload                   122.7 mW     123.5 mW
electrical items failing          1            0
structure items failing           2            0
DRC markers / router markers      0 / 0        0 / 0
================================  ===========  ===========

The IR drop rose with the new placement but stays under the 2.5% limit.
The antenna check (the kit has no antenna rules), DRC outside the 219 of
1,092 windows that the sign-off draws, and the inside of the macros, which
are black boxes, were not judged here. The rtl check rests 2,057 compare points
of the normalizing multiplies on 20,000 random cycles, as the check allows.
The 1.0 GHz revision was not part of this run.

The worst path from the ``axil_clk`` domain to the ``clk`` domain at SS,
read with OpenSTA from the sign-off's own database and parasitics and the
functional constraints, launches at the ``axil_clk`` edge at 0 and is
captured at the next ``clk`` edge at 1,041.7 ps, one ``clk`` period (R1):

.. code-block:: text

   Startpoint: u_regfile.x_phase_q[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by axil_clk)
   Endpoint: u_input.out_data[8]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
                    0.0    0.0   clock axil_clk (rise edge)
                   21.4  273.6 ^ u_regfile.x_phase_q[0]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
                        1013.6   data arrival time
                 1041.7 1041.7   clock clk (rise edge)
                   28.1 1297.0 ^ u_input.out_data[8]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
                        1249.4   data required time
                         235.7   slack (MET)

.. ===========================================================================
.. s31.rst: whole sign-off of the metal revision with its timing edits
.. ===========================================================================

=================================================================
Run s31: Whole Sign-Off of the Metal Revision with Timing Edits
=================================================================

``signoff run signoff/rmsc_metal.toml --record --out build/signoff/metal``
judged the metal revision of run m04 (commit 83cf4a2) on its own, with all
cores. It ended in SIGNOFF PASS with 29 checks after 992 s. The record
check was not applicable, since ``--record`` writes the figures, and
``runs/signoff.csv`` now holds this run's row of the metal revision.

A first start of the same run beside the 1.1 GHz grade's sign-off of a
release run was stopped after 5 minutes, because the two left 3 GB of
memory free.

=================================  ==================  ==================
Figure                             Run s29 (m03)       Run s31 (m04)
=================================  ==================  ==================
verdict                            SIGNOFF PASS, 29    SIGNOFF PASS, 29
setup WNS, SS                      +23.6 ps            +64.2 ps
hold WNS, FF                       +7.6 ps             +7.6 ps
IR drop, SS                        1.83%, 11.5 mV      1.83%, 11.5 mV
power at the workload, SS          126.1 mW            126.1 mW
placed cells                       97,447              97,447
cells added, removed, resized,     0                   0
moved (frozen check)
mutants, all / control             96.7% / 90%         96.7% / 90%
=================================  ==================  ==================

The setup WNS is now that of the 1.0 GHz revision (+64.2 ps, run s23), so
the acceptance path from ``u_regfile.height_q[8]`` is no longer the worst.
The frozen check holds V3 to M9 as in run s29.

Crossings, read from the run's timing tables
============================================

The sign-off lists the worst path of each endpoint. Among the endpoints
whose worst path crosses between the clocks, the worst slacks are:

.. code-block:: text

   FF  hold   axil_clk -> clk   +64.0 ps  u_input.event_start     from u_regfile.width_q[11]
   FF  hold   clk -> axil_clk   +60.0 ps  u_regfile.errors_q[1]   from u_status.held_q[2]
   SS  setup  axil_clk -> clk   +86.7 ps  u_input.black_r[9]      from u_regfile.height_q[8]
   SS  hold   axil_clk -> clk  +169.8 ps  u_input.last_row[4]     from u_regfile.height_q[4]

The same reading of run s23's tables gives +65.7 ps and +58.8 ps for the
two hold figures of the 1.0 GHz revision. The metal revision's crossing
window is therefore ``clk`` late at most 64.0 ps and ``axil_clk`` late at
most 60.0 ps (integration notes, section 1.1), where run s29's layout
allowed ``axil_clk`` only 7.4 ps (views) or 23.6 ps (sign-off).

.. code-block:: text

   SIGNOFF PASS rmsc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   EXIT 0 after 992 s

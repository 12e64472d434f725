.. ===========================================================================
.. r03.rst: port buffers, routed again at 960 MHz
.. ===========================================================================

========================================
Run r03: Port Buffers, Routed at 960 MHz
========================================

The first whole sign-off (run s01) found 50 ports that reach logic with no
buffer between, among them both resets and most AXI4-Lite inputs (item
``port_buffers`` of the electrical check). Detailed placement now puts a
BUFx2 on every input and output that switches, ahead of design repair
(commit 9ab5666). The floorplan, placement, clock trees and routing were
then run again from the synthesized netlist of commit b715ee3, with the
scripts of commit 9ab5666. This layout is the one that run s02 signed off,
and the 1.0 GHz revision starts from it.

Setup is at SS and hold at FF, with the functional constraints read after
clock-tree synthesis. The flow's stages time with the test pins free, and
the final timing reads the SDC as the sign-off does. The worst slacks (ps)
and the routing overflow of each stage are listed below.

=========================  ==========  ==========  ===========  ==========
Stage                      SS setup    SS hold     FF hold      Overflow
=========================  ==========  ==========  ===========  ==========
clock tree, repaired       +55.7       +20.7       +10.0
global route               +41.7       +10.9       -2.3         0
global route, repaired     +84.7       +21.6       +8.3         0
detailed route, extracted  +85.8       +20.6       -6.3         0
final, extracted           +85.6       +25.4       +9.8         0
=========================  ==========  ==========  ===========  ==========

Detailed routing left eight hold violations at FF (TNS -34.5 ps), which
the repair on extracted wires fixed before the final stage. The final
database holds 96,923 cells (without taps, fill and macros), a cell area of
13,263.8 um2, 51.68% utilization and 17.69% of those cells in SLVT. The
router reported no marker, and no signal metal lies on or next to one of
the 1,992 reserved M7 tracks.

The final timing at a 1.000 ns clock, which is the starting figure of the
1.0 GHz revision, read as follows:

.. code-block:: text

   stage  final_func_1000
   mode   func, parasitics extracted, clk period 1000.000000 ps

   corner   setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps
   slow             43.9          0.0         25.4          0.0

   setup_failing_endpoints           0

The worst path at both periods runs from the exponent of a reciprocal to the
normalizing product in pass 0, channel 1. Setup at SS is 39.5 ps better
than in run r02. The SLVT share rose from 11.0% (run r02) to 17.7%, in the
repair after global routing (11.7% before it and 17.8% after it).

Power, IR drop, DRC, LVS and gate-level simulation were not part of this
run. Run s02 judged them on this layout.

.. image:: r03_routed.png

.. ===========================================================================
.. integration.rst: notes for chip integration of rmsc
.. ===========================================================================

=======================================
RMSC Remosaic Engine: Integration Notes
=======================================

1. Clocks
=========

``clk`` runs at 960 MHz in the base revision and at 1.0 GHz after the timing
ECO. ``axil_clk`` must be ``clk`` divided by 2 with its rising edges aligned
to those of ``clk`` at the block's pins. The block times every path between
the two clocks as a synchronous path of one ``clk`` period, so the two clock
trees must be balanced at the chip level as they are inside the block.

In scan shift both clocks are driven by the tester at 100 MHz with
``scan_en`` and ``test_mode`` high.

2. Resets
=========

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time. Each
is sampled by a two-flop synchronizer of its own clock and must be held low
for at least two cycles of that clock with the clock running. Either can be
applied alone. Interface section 6 gives what each does.

3. Stream sources and sinks
===========================

The source must keep to the stripe rules of specification section 3: lines
of consecutive pixels, at least 8 idle clocks between lines and at least
``6 T + 8`` idle clocks between stripes. The sink must take one pixel per
clock, because there is no backpressure. The latency of specification
section 3.3 is fixed, and the autofocus statistics path must be matched to
it.

4. Port timing
==============

Every port is registered next to its pin. The budgets below are counted
from the mean clock arrival at the block's registers, and they hold at both
revisions.

=====================  ==============  ==============
Ports                  Input (ps)      Output (ps)
=====================  ==============  ==============
``s_axis_*``           420
``m_axis_*``                           480
``s_axil_*``           950             950
=====================  ==============  ==============

5. Power
========

The supply pins are the M9 straps of the block's mesh. The static IR drop
inside the block is held to 2.5% of the supply at the slow corner, with the
macros taken at 4 mW (256 x 256) and 2 mW (256 x 128). The chip-level grid
must leave that share to the block, because the drops of the levels add.

6. Routing above the block
==========================

Signals use M1 to M7. Every third M7 track over the whole block is kept free
for the ISP fabric that crosses above it, and M8 and M9 carry only the power
mesh.

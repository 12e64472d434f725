.. ===========================================================================
.. microarchitecture.rst: RTL units, internal streams and pipelines
.. ===========================================================================

=========================================
RMSC Remosaic Engine: Microarchitecture
=========================================

1. Hierarchy
============

The RTL is one module per file in ``rtl/``. The top ``rmsc`` instantiates the
units below and nothing else but wiring.

==========================  ===============================  ==================================================
Instance                    Module                           Function
==========================  ===============================  ==================================================
``u_reset_core``            ``rmsc_reset_sync``              ``rst_n`` synchronizer on ``clk``
``u_reset_axil``            ``rmsc_reset_sync``              ``axil_rst_n`` synchronizer on ``axil_clk``
``u_regfile``               ``rmsc_regfile``                 AXI4-Lite slave and registers (``axil_clk``)
``u_status``                ``rmsc_status_events``           event hold, stripes in flight (``clk``)
``u_input``                 ``rmsc_input_stage``             port register, counters, black level, checks
``u_window``                ``rmsc_raw_window``              raw line buffers, sequencer, 5 x 5 window
``u_white``                 ``rmsc_white_interp``            classifiers and W
``u_seed``                  ``rmsc_residual_seed``           stored pixel with the seed residual
``u_pass[p]``               ``rmsc_pass``                    refinement pass ``p`` (generate loop)
``u_output``                ``rmsc_output_stage``            Bayer pixel, port register
``u_gate_front``            ``rmsc_clock_gate``              gate of the white and seed datapath
==========================  ===============================  ==================================================

Leaf wrappers: ``rmsc_sram_raw`` (``fakeram_256x128``), ``rmsc_sram_pass``
(``fakeram7_256x256``) and ``rmsc_clock_gate`` (an ASAP7 ``ICG`` cell). The
package ``rmsc_pkg`` holds ``PASSES``, the configuration field positions, the
register offsets and the weight and reciprocal tables as constant functions.

2. Internal pixel stream
========================

Units are joined by one stream, registered at every unit's output, with no
backpressure. Each beat carries the sideband below.

=============  =====  ===========================================================
Signal         Width  Meaning
=============  =====  ===========================================================
``valid``      1      beat present
``sos``        1      first pixel of a stripe (row 0, column 0)
``eol``        1      last pixel of a line
``last_line``  1      the beat belongs to row ``HEIGHT - 1``
``virtual``    1      the beat belongs to a virtual line
``data``       12/51  raw pixel (input stage to raw window) or stored pixel
=============  =====  ===========================================================

Between the input stage and the raw window ``data`` is the 12-bit pixel
after black level. From the seed on it is the 51-bit stored pixel (W in bits
50:39, then D_R, D_G, D_B). The sideband bits are 0 whenever ``valid`` is
low. Lines are ``WIDTH`` consecutive beats, and at least 8 idle clocks
separate them at every unit, since each unit's flush beats replace the beats
that its window geometry holds back.

3. Configuration chain
======================

Every unit from the input stage on holds a shadow of the configuration
bundle ``cfg`` and drives it to the next unit. A unit loads its shadow from
the previous unit's ``cfg`` output at a beat with ``valid`` and ``sos``. The
input stage loads its own from the register file when it accepts a stripe.
The bundle is a flat vector whose fields ``rmsc_pkg`` names:

==================  =========================  ========================
Field               Bits                       Source register
==================  =========================  ========================
x phase             1:0                        STRIPE.X_PHASE
y phase             3:2                        STRIPE.Y_PHASE
block bypass        4                          CONTROL.BYPASS
pass bypass         5 + p                      CONTROL.PASS_BYPASS
strength of pass p  5 + PASSES + 8 p, 8 bits   STRENGTH
==================  =========================  ========================

The input stage alone also keeps WIDTH, HEIGHT and the four black levels in
its shadow. No other unit needs them, because the stream's ``eol``,
``last_line`` and ``virtual`` bits carry the stripe's shape.

4. Pipelines
============

Each unit has a fixed delay from its input beat to its output register,
counted in ``clk`` cycles. The delay of a windowed unit is counted from the
input beat that completes the window.

======================  =======================================================  =====
Unit                    Output register presents pixel (x, y) ...                Clocks
======================  =======================================================  =====
input stage             after ``s_axis`` presents (x, y)                         2
raw window, white,      after the input stage presents (x + 2, y + 2)            8
seed (together)
each pass               after its input presents (x + 1, y + 1)                  9
output stage            after the last pass presents (x, y)                      2
======================  =======================================================  =====

For columns past the right edge and rows past the bottom edge, "presents" is
read as the flush beat or virtual line that takes that column's or row's
place.

5. Status events
================

The input stage raises one-cycle pulses: stripe accepted and the four error
flags. The output stage raises a pulse when the last pixel of a stripe
leaves. ``rmsc_status_events`` holds each pulse for exactly two ``clk``
cycles for the register file, and counts stripes in flight (accepted and not
yet output) for the BUSY bit.

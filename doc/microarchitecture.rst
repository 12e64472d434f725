.. ===========================================================================
.. microarchitecture.rst: RTL units, internal streams and pipelines
.. ===========================================================================

=========================================
RMSC Remosaic Engine: Microarchitecture
=========================================

1. Hierarchy
============

The RTL is one module per file in ``rtl/``. The top module ``rmsc`` contains
only the instances below and the wiring between them.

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
``g_pass[p].u_pass``        ``rmsc_pass``                    refinement pass ``p`` (generate loop)
``u_output``                ``rmsc_output_stage``            Bayer pixel, port register
``u_gate_front``            ``rmsc_clock_gate``              gate of the white and seed datapath
==========================  ===============================  ==================================================

Each pass instantiates ``rmsc_pass_channel`` three times, once for each
residual channel. The leaf wrappers are ``rmsc_sram_raw``
(``fakeram_256x128``), ``rmsc_sram_pass`` (``fakeram7_256x256``) and
``rmsc_clock_gate`` (an ASAP7 ``ICG`` cell). The package ``rmsc_pkg`` holds
``PASSES``, the configuration field positions, the register offsets and the
weight and reciprocal tables as constant functions.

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
low. Lines are ``WIDTH`` consecutive beats at every unit, since each unit's
flush beats replace the beats that its window geometry holds back. The input
stage makes every line ``WIDTH`` beats long from its first pixel and leaves
at least 4 idle clocks after it, which the pass's word tail needs (section
6.2). A well-formed stripe has 8, and with fewer the gap's line-buffer
accesses of section 6 fall into the next line, so only the data of that
malformed stripe is lost. The raw window and each pass restart their line
count at ``sos``, so a stripe that ended short leaves no state behind.

3. Configuration chain
======================

Every unit from the input stage on holds a shadow of the configuration
bundle ``cfg`` and drives it to the next unit. A unit loads its shadow from
the previous unit's ``cfg`` output at a beat with ``valid`` and ``sos``. The
input stage loads its own from the register file when it accepts a stripe.
The bundle is a flat vector, and ``rmsc_pkg`` names its fields as follows.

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
input beat that completes the window. The delays are as follows.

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

The input stage raises a one-cycle pulse when it accepts a stripe, when a
start ends a stripe that counted too few lines, and for each of the four
error flags. The output stage raises a pulse when the last pixel of a stripe
leaves. ``rmsc_status_events`` holds the error and completion pulses for
exactly two ``clk`` cycles for the register file, and counts stripes in
flight (accepted and neither output nor ended short) for the BUSY bit.

6. Line-buffer schedules
========================

6.1 Raw lines
-------------

The four raw macros share one address bus, one write flag and one 120-bit
write-data bus, and only their enables differ. Line ``r`` is written into the
macro that held line ``r - 4``, after that macro's word has been read for the
window. Inside a line, word ``j + 1`` of every macro is read at pixel 8 of
word ``j``, and a completed word is written at its pixel 9, so each macro
sees one read in every 10 clocks, and the macro being written also one
write. In the gap after a line the
partial last word is written 1 clock after the line's last pixel when the
line has one word, else 8 clocks after it, and word 0 of the next line is
read 7 clocks after it. Virtual lines are not written, and only lines inside
the stripe are read.

At a line boundary with ``WIDTH mod 10 = 1`` and a gap of exactly 8 clocks,
one read and one write come 9 clocks after the previous ones. No schedule
avoids this, because such a line period of ``10 J + 9`` clocks holds
``J + 1`` words. The macro has no minimum access spacing, so the rule of 10
clocks is a power figure and not a functional limit.

6.2 Pass lines
--------------

Each pass keeps two stored lines. Word ``w`` of a line (columns ``5 w`` to
``5 w + 4``) lies in the even macro for even ``w`` and in the odd macro for
odd ``w``. Word ``w >= 1`` of both stored lines is read at column ``5 w - 2``
and captured in the next cycle. The incoming line replaces the older stored
line, whose word ``w`` is written at column ``5 w + 5``, counting past the
end of the line for a partial last word (at most 5 clocks after the last
pixel). Word 0 of each stored line is held in a 255-bit register instead of
a macro, because a pass does not know ``WIDTH``, and with only 8 idle clocks
a read at a line's last pixel and the first read of the next line could
otherwise come 9 clocks apart in one macro. Reads and writes never share a
cycle, and each macro sees at most one read and one write in every 10
columns.

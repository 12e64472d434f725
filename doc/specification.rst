.. ===========================================================================
.. specification.rst: RMSC remosaic engine specification
.. ===========================================================================

=====================================
RMSC Remosaic Engine: Specification
=====================================

1. Design
=========

The block ``rmsc`` converts RGBW raw data from a 50-Mpixel sensor into Bayer
data for the camera ISP of a phone application processor. The ISP has one
instance for each main-camera pipe. Pixels arrive on AXI4-Stream at one pixel
per clock in stripes of up to 2,048 pixels, and leave the same way, with no
backpressure in either direction. Configuration is written over AXI4-Lite.

Each pixel passes, in order, an input stage, a raw window with white
interpolation, a residual seed, ``PASSES`` refinement passes and a Bayer
output stage. ``PASSES`` is 3 (section 12). The latency is fixed and does not
depend on data, bypass or strength, because an autofocus statistics path
beside the block is matched to it.

The block is implemented flat in ASAP7 with 16 SRAM macros, at 960 MHz for
the base revision and 1.0 GHz after timing ECO on the routed base.

2. Pixel format and colour pattern
==================================

2.1 Colour filter array
-----------------------

Coordinates are absolute in the frame. The stripe's first pixel has the
absolute phases ``X_PHASE`` and ``Y_PHASE`` (0 to 3) from the STRIPE
register, so a pixel at stripe column ``x`` and row ``y`` has
``xa = x + X_PHASE`` and ``ya = y + Y_PHASE``. Only ``xa mod 4`` and
``ya mod 4`` matter.

White lies on the checkerboard where ``xa + ya`` is even. Every other site
holds a colour chosen by ``((ya >> 1) & 1, (xa >> 1) & 1)``:

========  ========  =======
ya bit 1  xa bit 1  colour
========  ========  =======
0         0         R
0         1         G
1         0         G
1         1         B
========  ========  =======

The 4 x 4 tile at phase (0, 0) is therefore::

    W R W G
    R W G W
    W G W B
    G W B W

Along a row or a column the same colour repeats every 4 pixels, so the sites
at x - 2 and x + 2 of a colour site hold one colour.

The output is RGGB Bayer on the same absolute coordinates, with R where
``ya`` and ``xa`` are both even, B where both are odd and G elsewhere.

2.2 Number formats
------------------

The following formats are used inside the block.

==============  ======  ===============================================
Quantity        Bits    Format
==============  ======  ===============================================
raw pixel       12      unsigned, 0 to 4,095
white (W)       12      unsigned, 0 to 4,095
residual (D)    13      two's complement, -4,095 to 4,095, with -4,096
                        as the unknown code
stored pixel    51      W, then the R, G and B residuals (W in bits
                        50:39, D_R in 38:26, D_G in 25:13, D_B in 12:0)
strength        8       unsigned, 16 is unity
weight          7       unsigned, 1 to 64 for a known neighbour
==============  ======  ===============================================

A residual is a colour value minus white at the same site. The unknown code
-4,096 never results from arithmetic, because every computed residual is
clamped (section 4.5).

2.3 Black level
---------------

The input stage subtracts the black level of the site's channel (R, G, B or
W, from BLACK_RG and BLACK_BW) and clamps the result at zero. In block bypass
no black level is subtracted.

3. Stripes and timing at the ports
==================================

3.1 Stripe structure
--------------------

A stripe is ``HEIGHT`` lines of ``WIDTH`` pixels in raster order. Its first
pixel carries ``s_axis_tuser``, and the last pixel of each line carries
``s_axis_tlast``. A line's pixels arrive on consecutive clocks. Between lines
the source leaves at least 8 clocks with ``s_axis_tvalid`` low, so a line
time is ``T = WIDTH + 8`` clocks in the sustained case, and 2,048 pixels take
2,056 clocks.

The block times each line from its first pixel. A line starts at the
stripe's first pixel or at a pixel that follows an idle clock, and it lasts
exactly ``WIDTH`` clocks, whatever the source sends in them. A line ends at
its ``WIDTH``-th clock, and ``s_axis_tlast`` is checked against that clock.
The stripe ends with the end of line ``HEIGHT - 1``. Section 7 gives what
happens to lines that are short, long or early.

After its last line a stripe needs a vertical blanking of at least
``6 T + 8`` clocks with ``s_axis_tvalid`` low between the end of the last
line and the first pixel of the next stripe. This is 8 idle clocks after the
last line followed by six whole line times. The input stage uses the first
``2 + PASSES`` of these line times to issue virtual lines (section 4.1).

``WIDTH`` is 4 to 2,048 and ``HEIGHT`` is at least 4, so that every colour is
present at every phase. Throughput within a stripe is ``WIDTH`` pixels in
``T`` clocks. With the blanking, a stripe of 973 lines or more carries
0.99 Gpixel/s at 1.0 GHz.

3.2 Output
----------

The output stream has the input's structure: ``HEIGHT`` lines of ``WIDTH``
pixels, ``m_axis_tuser`` on the first pixel of the stripe and
``m_axis_tlast`` on the last pixel of each line. The pixels of a line leave
on consecutive clocks. ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are 0 while ``m_axis_tvalid`` is low.

3.3 Latency
-----------

The latency is the number of ``clk`` cycles from the edge at which a pixel is
presented on ``s_axis`` to the edge at which the same pixel position is
presented on ``m_axis``. For a source that sends lines at the sustained
cadence of ``T`` clocks it is exactly::

    L = 2 T + 14 + PASSES x (T + 10)

The terms follow from the window geometry and the pipeline, as listed
below.

=============================  ===============  ================  =========
Section                        Geometric delay  Pipeline clocks   Total
=============================  ===============  ================  =========
input stage                    0                2                 2
raw window, white, seed        2 T + 2          8                 2 T + 10
each refinement pass           T + 1            9                 T + 10
output stage                   0                2                 2
=============================  ===============  ================  =========

At ``WIDTH`` = 2,048 and three passes, L = 10,324 clocks, one clock inside
the required limit of two line times plus 15 clocks plus one line and
ten clocks a pass (10,325).

When the source leaves more than 8 idle clocks between lines, the geometric
terms follow the actual line-to-line distance. Virtual lines are always
issued at the cadence ``T``.

4. Units
========

4.1 Input stage
---------------

The input stage registers the AXI4-Stream input next to its pins, counts
columns and lines, applies the black level and checks the stripe's markers.
The register file's settings are copied into the input stage's shadow when a
stripe is accepted (section 6.2).

After the end of line ``HEIGHT - 1`` (section 3.1) the input stage issues
``2 + PASSES`` virtual lines of ``WIDTH`` beats each, the first starting 9
clocks after that end and each following one ``T`` clocks after the one
before. A virtual line carries no data and gives the units below it the
look-ahead rows that the bottom edge needs.

Pixels that arrive while no stripe is open are dropped (section 7).

4.2 Raw window and line-buffer sequencer
----------------------------------------

The four raw line buffers hold the four lines above the incoming line, one
line a macro, ten pixels a word (section 9). The sequencer counts columns
and lines, drives the macros' addresses and enables, and selects the window
rows. The raw window holds a 5 x 5 array of 12-bit pixels around the centre
``(x, y)``, which is the pixel two lines and two columns behind the incoming
one.

All four stripe edges are mirrored without repeating the edge pixel: column
-1 reads column 1, -2 reads 2, ``WIDTH`` reads ``WIDTH - 2`` and
``WIDTH + 1`` reads ``WIDTH - 3``, and rows likewise with ``HEIGHT``. Taps
beyond the right edge are taken in the idle clocks after each line, and rows
below the bottom edge in the virtual lines. Mirrored taps never read a macro
word that holds a line outside the stripe.

4.3 White interpolation
-----------------------

At a white site W is the pixel itself. At a colour site ``c`` at ``(x, y)``
the unit forms two classifiers from the window, where ``P(dx, dy)`` is the
pixel at ``(x + dx, y + dy)`` after mirroring::

    H = |P(-1,0) - P(1,0)| + CH
        + |2 P(0,-1) - P(-2,-1) - P(2,-1)| + |2 P(0,1) - P(-2,1) - P(2,1)|
    V = |P(0,-1) - P(0,1)| + CV
        + |2 P(-1,0) - P(-1,-2) - P(-1,2)| + |2 P(1,0) - P(1,-2) - P(1,2)|
    CH = |P(-2,0) - P(2,0)|
    CV = |P(0,-2) - P(0,2)|

The four neighbours at distance 1 are white sites, and so are the second
difference taps. ``CH`` and ``CV`` compare two sites of one colour.

Where a colour tap is mirrored onto a site of another colour, which happens
at columns 1 and ``WIDTH - 2`` and rows 1 and ``HEIGHT - 2``, both ``CH``
and ``CV`` are taken as 0. Otherwise a horizontal edge in a red area would
be compared against green, and the wrong direction would be chosen along
every stripe boundary.

W is then the rounded mean of the two white neighbours along the direction
of the smaller classifier, or of all four on a tie::

    H < V:  W = (P(-1,0) + P(1,0) + 1) >> 1
    V < H:  W = (P(0,-1) + P(0,1) + 1) >> 1
    H = V:  W = (P(-1,0) + P(1,0) + P(0,-1) + P(0,1) + 2) >> 2

The classifiers follow the adaptive colour plane interpolation of
*Demosaicking with Neural Networks, Aberration and Multi-frame Fusion*,
section 1.7, adapted to this pattern. A second derivative of the centre
colour is not used, because along a row the same colour repeats only every
four pixels.

4.4 Residual seed
-----------------

At a colour site of colour ``k`` the seed forms ``D(k) = C - W`` from the
site's own pixel ``C`` and the interpolated W, and marks the other two
residuals unknown. At a white site all three residuals are unknown. The
stored pixel is W and the three residuals.

In block bypass the seed places the centre pixel, which the input stage has
left without black-level subtraction, in the W field and marks all residuals
unknown.

4.5 Refinement pass
-------------------

Each pass takes a 3 x 3 window of stored pixels around the centre ``c``, one
line and one column behind its input, with mirrored edges as in section 4.2.
For each channel ``k`` (R, G, B) and each of the eight neighbours ``n`` it
forms a weight::

    if D(k,n) = unknown:          w(k,n) = 0
    else
        dW = |W(n) - W(c)|
        if D(k,c) = unknown:      d = dW
        else:                     d = dW + |D(k,n) - D(k,c)|
        p = d x STRENGTH                      (22 bits)
        g = 63 if p >= 1024, else p >> 4     (so g is min(p >> 4, 63))
        w(k,n) = WT[g]

``WT[i] = floor(64 / (1 + i) + 1/2)`` for ``i`` from 0 to 63, so WT[0] is 64
and WT[63] is 1. A known neighbour never has weight zero, and a centre that
is still unknown takes its weights from white alone.

The sums are::

    S(k) = sum of w(k,n)                 (0 to 512)
    N(k) = sum of w(k,n) x D(k,n)        (22-bit two's complement)

If ``S(k)`` is 0 the result is unknown. Otherwise the quotient comes from a
normalizing reciprocal table and one multiply::

    m  = position of the leading one of S(k)       (0 to 9)
    e  = 9 - m
    M  = S(k) << e                                 (512 to 1,023)
    i  = (M >> 2) & 127
    R  = RT[i] = floor(2^24 / (512 + 4 i) + 1/2)    (16,448 to 32,768)
    s  = 24 - e
    Q  = floor((N(k) x R + 2^(s-1)) / 2^s)
    Q  = clamped to -4,095 to 4,095

Where ``M`` is a multiple of 4, which covers every sum of equal
power-of-two weights, the table entry is within 1/30,000 of ``2^s / S``, so
the mean of equal residuals is reproduced exactly. Elsewhere the dropped low
bits of ``M`` let the quotient exceed its operands by up to 0.6%, and the
clamp keeps a saturated residual from wrapping or becoming the unknown code.

The site's own measured residual is then restored. At a colour site of
colour ``k`` the output ``D(k)`` is the centre's input ``D(k)``. The W field
passes unchanged. A bypassed pass forwards its centre pixel unchanged through
its own line buffer and pipeline, so the latency is the same. Every pass is
bypassed while the block is.

The weighting follows the adaptive weighted colour-difference interpolation
of *High Performance Image Demosaicing Hardware Designs*, chapter 3.

Two passes fill every residual inside a stripe, because every site lies
within two steps of a sample of each colour. At some corners and phases the
nearest sample is three steps away and needs the third pass. A residual that
is known at the input of a pass stays known at its output.

4.6 Bayer output stage
----------------------

The output stage forms the pixel of the Bayer colour ``k`` at the site::

    out = clamp(W + D(k), 0, 4095),  with an unknown D(k) taken as 0

In block bypass the output is the W field. Virtual lines are dropped. The
stage registers ``m_axis`` next to its pins.

5. Reference model
==================

``model/rmsc_model.py`` implements sections 2 to 4 bit for bit and gives the
expected output stripe for any input stripe and register setting. The
testbench compares every output pixel with the model's vectors in
``tests/cases``.

6. Configuration
================

6.1 Registers
-------------

The registers are listed in *RMSC Remosaic Engine: Interface*, section 3.
The core reads them only through shadows.

6.2 Shadows
-----------

When a stripe is accepted the input stage copies every setting from the
register file into its shadow. A start-of-stripe tag travels with the first
pixel of the stripe, and when it reaches the raw window, each pass and the
output stage, that unit copies the settings it needs from the shadow of the
unit before it, never from the register file. A write therefore takes effect
for the next accepted stripe, every unit of a stripe works with the same
settings, and a stripe's last pixels keep their own settings while the next
stripe enters. A reset of the ``axil_clk`` domain alone leaves the shadows
untouched.

7. Errors
=========

The input stage flags each error below in STATUS and goes on as stated.

============  ==================================================  ==========================================
Flag          Cause                                               Action
============  ==================================================  ==========================================
ERR_LINE      ``s_axis_tlast`` missing on a line's ``WIDTH``-th   the stripe's data is not defined, and its
              clock or present on another pixel, a clock of a     lines keep their structure as stated
              line without a pixel, a pixel within 8 clocks       below
              after a line's end, a pixel of an open stripe
              that no line takes, or a stripe ended with fewer
              than ``HEIGHT`` lines
ERR_START     ``s_axis_tuser`` on a pixel that does not start a   the pixel is taken as data of its line,
              stripe, or a pixel without it while no stripe is    or dropped where no line takes it
              open
ERR_BLANK     ``s_axis_tuser`` with fewer than ``6 T + 8``        the stripe is rejected
              clocks between the end of the previous accepted
              stripe's last line (``T`` of that stripe) and it,
              while no stripe is open
ERR_SIZE      ``s_axis_tuser`` that starts a stripe while WIDTH   the stripe is rejected
              is outside 4 to 2,048 or HEIGHT is under 4
============  ==================================================  ==========================================

A stripe is open from its first pixel to the end of its line
``HEIGHT - 1``. A core reset closes it and ends the blanking.

A line keeps its place in the stripe when its first pixel follows an idle
clock and at least 4 clocks lie between the end of the line before and that
pixel, whether pixels come in those clocks or not. Within that bound a line
may be short, long or up to 4 clocks early: a clock without a pixel is
filled with data that is not defined, and pixels after the line's
``WIDTH``-th clock are dropped until the next line starts. Such a stripe
leaves as ``HEIGHT`` lines of ``WIDTH`` pixels, and the next stripe is
unaffected. A line that starts earlier, or with no idle clock before it, is
not counted, so its pixels are dropped, or taken into the line before where
it is still running, and the stripe counts one line less.

A stripe that has counted fewer than ``HEIGHT`` lines is ended by the next
``s_axis_tuser`` outside a line with at least ``6 T + 8`` clocks between the
end of its last line and it, and that pixel starts the next stripe. Only
then is the stripe known to be short, so ERR_LINE is set at that pixel and
BUSY stays set until it. Of such a stripe with ``R`` lines, the first
``R - 2 - PASSES`` lines leave (none where this is below 1), each of
``WIDTH`` pixels with ``m_axis_tuser`` and ``m_axis_tlast`` as in a whole
stripe and at its latency, and the rest is not output. The stripe is not
counted in STRIPES. An ``s_axis_tuser`` in an open stripe's line, or with
fewer than ``6 T + 8`` clocks after the end of its last line, is ERR_START
and not ERR_BLANK.

The pixels of a rejected stripe are dropped without further flags until the
next ``s_axis_tuser``, and nothing of it is output.

In register revision 2 (*RMSC Remosaic Engine: Interface*, section 3.3)
ERR_SIZE also rejects a stripe whose HEIGHT is over 8,191.

8. Resets and clocks
====================

``axil_clk`` is ``clk`` divided by 2, with rising edges aligned to ``clk`` at
the pins. The register file runs on ``axil_clk``, everything else on
``clk``. Values cross from the register file to the shadows as synchronous
paths of one ``clk`` period. Status events from the ``clk`` domain are held
for exactly two ``clk`` cycles, so one ``axil_clk`` edge samples each.

Each reset pin is sampled by two plain flip-flops of its own clock with no
asynchronous clear, so both assertion and release reach the logic
synchronously, two cycles after the pin. A reset pulse must last at least
two cycles of its own clock, with the clock running. In ``test_mode`` the
synchronizer output is replaced by the pin.

A reset of ``rst_n`` alone clears the core. Stripes in flight are lost,
``m_axis_tvalid`` falls, the stripe-in-progress bit clears and the next
stripe must start with ``s_axis_tuser``. The register file keeps its
contents. A reset of ``axil_rst_n`` alone returns the registers to their
reset values and the AXI4-Lite port to idle, while the core finishes its
stripes with its shadows. No port accepts a transfer while the logic behind
it is in reset, and both accept one in the first cycle after their reset
ends.

9. Memories
===========

Every macro is single-port and sits behind a wrapper. Read data are valid in
the cycle after a read and are captured in that cycle.

The memories are organized as follows.

===========  ====================  =====  ============================  ==========================================
Buffer       Macro                 Count  Line layout                   Accesses in every 10 clocks
===========  ====================  =====  ============================  ==========================================
raw lines    ``fakeram_256x128``   4      one line a macro, 10 pixels   each macro one read, and the macro of
                                          x 12 bits a word, 205 words   the oldest line also one write
                                          at 2,048 pixels
pass lines   ``fakeram7_256x256``  4 a    two lines, each over a pair   each macro at most one read and one write
                                   pass   of macros (even and odd
                                          words), 5 pixels x 51 bits
                                          a word
===========  ====================  =====  ============================  ==========================================

10. Clock gating and test
=========================

Only datapath registers are gated: each pass's arithmetic while the pass is
bypassed or no stripe is in it, and the arithmetic of the white
interpolation and the residual seed while no stripe is in them. Port registers, marker checks, valid bits and counters run
on the free clock. Every gate's enable is forced on while its domain's reset
is asserted, and its test enable is ``scan_en``.

Scan is full, and every chain stays within one clock domain (section 11.4).
The scan ports are present in the RTL, with ``scan_out`` tied low until the
chains are stitched.

11. Floorplan and clocking
==========================

11.1 Core
---------

The core is sized from the synthesized cell area and the macro area at 50%
utilization, with an aspect ratio of 1.4:1, as derived below.

=========================  ============  ==========================================
Quantity                   Value         Derivation
=========================  ============  ==========================================
macro area                 39,134 um2    4 x 16.72 x 84 plus 12 x 33.25 x 84
standard-cell area         11,121 um2    first synthesis (section 12)
core area                  100,511 um2   (11,121 + 39,134) / 0.50, with the plan's
                                         macro figure
core                       378 x 270 um  1.4:1, height rounded up to 2.16 um steps
                                         so that the macro pins meet the M4 tracks
die                        382.3 x       core plus a 2.16 um margin on every side
                           274.3 um
logic band                 102 um        270 um less two macro rows of 84 um
=========================  ============  ==========================================

11.2 Macros
-----------

The macros are placed in a north row and a south row along the core's
edges, unrotated (R0 or MY), as facing pairs whose pin edges face one
vertical channel that opens onto the logic band. A pair holds one line
store, so its write bus is shared and its read data are selected in the
channel. From west to east the floorplan holds the input stage, the raw
pairs, pass 0, pass 1, pass 2 and the output stage, so the pixel data flow
from the west pins to the east pins. The channels are 13 um wide for a raw pair and 20 um for a pass
pair, and every macro has a 2 um keep-out. The pairs are placed as follows.

===========  ===========  ===============  ======================================
Pairs        Macros       x (um)           Rows
===========  ===========  ===============  ======================================
raw lines    4 x 256x128  32.2 to 78.6     one pair north, one pair south
pass 0       4 x 256x256  82.6 to 169.1    line 0 north, line 1 south
pass 1       4 x 256x256  173.1 to 259.6   line 0 north, line 1 south
pass 2       4 x 256x256  263.6 to 350.1   line 0 north, line 1 south
===========  ===========  ===============  ======================================

11.3 Pins, layers and power
---------------------------

Pixel inputs are on the west edge, pixel outputs on the east edge, the
AXI4-Lite port with ``axil_clk`` and ``axil_rst_n`` on the north edge, and
``clk``, ``rst_n`` and the scan and test pins on the south edge. Signals
are routed on M1 to M7. Every third M7 track over the whole die is blocked
by a routing obstruction for the ISP fabric that crosses above the block. Power
uses the M1 and M2 rails, M9 straps of 1.6 um at a 10 um pitch over the
core, and M8 straps over the macros, with via stacks kept off the blocked
M7 tracks. The supply pins are the M9 straps.

M8 straps over the standard-cell rows were not used, because a strap there
leaves the rails under it without a via stack where the blocked M7 tracks
fall, so the rows are fed from M9 directly.

11.4 Clocks and scan
--------------------

``clk`` reaches every flip-flop of the core and the clock pins of the 16
macros, and ``axil_clk`` reaches the register file and its reset
synchronizer.
Both trees are built after placement. The macros' clock pins are taken off
before the tree is built and hung on the register tree afterwards, each with
its own buffer, so that the macros are clocked with their registers rather
than on an early tree of their own. A chain of buffers at the ``axil_clk``
port brings that tree's insertion delay to that of ``clk``, because every
crossing is timed as one ``clk`` period.

Scan has 16 chains stitched by placement, 15 on ``clk`` and one on
``axil_clk``, with the reset synchronizers left out.

12. Sizing
==========

The first synthesis of the full design gave the counts below (run
``r01``, RTL at commit 8a6b01b).

==============  ========  ============
Unit            Cells     Area (um2)
==============  ========  ============
input stage     863       113.9
raw window      3,631     491.2
white           1,719     238.1
seed            259       45.6
pass 0          26,170    3,367.8
pass 1          26,139    3,364.9
pass 2          26,119    3,358.5
output stage    170       25.2
register file   725       103.8
other           156       12.4
total           85,951    11,121.4
==============  ========  ============

A pass is about 26,000 cells against the plan's estimate of 12,000. Most of
it is the 24 strength multiplies and 24 weight multiplies of the three
channels. The same synthesis with four passes (run ``r01-p4``) gave
112,287 cells and 20 macros. Three passes come nearest to the planned
50,000 cells, so ``PASSES`` is 3, and the block keeps the 16 macros of the
plan. The count stays under the required ceiling of 100,000 cells.

13. RTL freeze
==============

The RTL is frozen at commit 963f187, on which the testbench, the mutant
check, coverage and every layout of the sign-offs were run. It was first
frozen at commit b715ee3, and the one change since is the input stage's
line timing and its end of a short stripe (section 7), with the raw window
and status unit that follow it. An RTL change needs a reason from a report,
a review finding or a failing test, and the commit that makes it states
that reason.

14. Compact derivative
======================

The compact derivative ``rmsc_compact`` is the frozen RTL of section 13, with
the same function, 16 macros, pin edges and limits, in the smaller slot of
the ISP's next floorplan: a 1.4:1 die of at most 80,000 um2 for each
instance, with ``clk`` at 1,000 ps and ``axil_clk`` at 2,000 ps. It uses the
base's synthesized netlist. The outline, floorplan, power grid, placement,
clock trees and routing are its own, and the settings that differ from the
base are in ``compact/settings.mk``.

14.1 Outline
------------

The core is sized as in section 11.1, from the synthesized cell area and the
macro area, at 67% utilization.

=========================  ============  ==========================================
Quantity                   Value         Derivation
=========================  ============  ==========================================
macro area                 39,134 um2    as in section 11.1
standard-cell area         11,118 um2    synthesized netlist of the frozen RTL
core area needed           75,003 um2    (11,118 + 39,134) / 0.67
core                       326.592 x     1.4:1, height rounded up to 2.16 um steps
                           233.280 um    (108 steps), width to whole sites
core area                  76,187 um2    65.96% utilization reached
die                        330.912 x     core plus a 2.16 um margin on every side,
                           237.600 um    78,625 um2 at 1.393:1
logic band                 65.28 um      233.28 um less two macro rows of 84 um
=========================  ============  ==========================================

The next height step (235.44 um) would give a die of 333.936 x 239.760 um, or
80,064 um2, which is over the slot, so the core above is the largest that
fits and 67% lands on it. With the placed cell area of the base (about
13,280 um2) the placed utilization is 68.8%.

14.2 Macros and channels
------------------------

The macros keep the arrangement of section 11.2: a north row and a south
row of facing pairs, unrotated (R0 or MY), with the raw lines, pass 0,
pass 1 and pass 2 from west to east and a 2 um keep-out round every macro.
A row holds 232.94 um of macros (2 x 16.72 plus 6 x 33.25) and three gaps
of 4 um between pairs, which leaves 81.65 um of the core's width for the
channels and the ends. The base's channels (13 and 20 um) would leave
8.65 um at the ends, where no logic goes because the pixel pins stand in the
band (section 14.3). That width goes to the channels instead, whose M5
carries the write and read buses of the pairs. Each channel is a whole
number of sites as set (15.12 and 22.14 um), and each macro is snapped to
the site grid, so the channels come out as below.

===========  ===========  ===============  ======================================
Pairs        Channel      x (um)           Rows
===========  ===========  ===============  ======================================
raw lines    15.14 um     2.2 to 50.8      one pair north, one pair south
pass 0       22.10 um     54.8 to 143.4    line 0 north, line 1 south
pass 1       22.15 um     147.4 to 236.1   line 0 north, line 1 south
pass 2       22.15 um     240.1 to 328.7   line 0 north, line 1 south
===========  ===========  ===============  ======================================

The macros and the tap cells are fixed in the floorplan's database, so no
later stage or timing round can move them.

14.3 Pins
---------

Every port keeps its edge and the order along that edge of the routed base
(release 1.1), which ``compact/pin_order.txt`` records. On the north and
south edges each pin keeps its share of the edge's length, on an M5 track
and at least two tracks from its neighbour. On the west and east edges the
macro rows leave only the band open, so the 15 pixel pins of each edge stand
in the middle of the band, 0.96 um (20 M4 tracks) apart, from y 112.092 to
125.532 um. The input and output stages are left to placement, which puts
them at the band's west and east ends next to their pins.

14.4 Power grid
---------------

The grid is that of section 11.3: M1 and M2 rails, M9 straps of 1.6 um at a
9.984 um pitch (VDD to VSS 4.992 um) over the core, and M8 straps over the
macros. The strap pitch was judged from the IR map of the base at 960 MHz
(2.11% worst drop), split by where the pins lie.

==========================  ===========  ===========  ===========
Rows                        Pins         Worst (mV)   99.9% (mV)
==========================  ===========  ===========  ===========
logic band                  227,603      3.79         2.87
beside the macros           90,349       13.31        7.56
==========================  ===========  ===========  ===========

In the band, where the strap pitch sets the rail length between stacks, the
worst drop is 0.6% of VDD. The worst drop of the block is in the channels,
on short row pieces between two macros whose rails reach few via stacks, and
it is set by where the stacks land in the channel rather than by the pitch.
The derivative's band is filled about 1.6 times as densely as the base's
(47.8% of its free area at placement against 29.8%), which would take the
band's worst drop to about 6 mV (1.0%) at the same pitch. The base's pitch
was therefore kept, and the drop was judged on the first routed layout
(section 14.6).

14.5 Clocks, placement and routing
----------------------------------

The clock trees, placement density, timing repair margins and routing
layers are those of the base, with the derivative's clock period. Scan has
16 chains stitched by the new placement, as in section 11.4.

14.6 Results
------------

The derivative was laid out in one attempt (run ``c01``) and signed off in
run ``s10`` with the figures below.

==============================  ================================
Figure                          Compact derivative
==============================  ================================
die                             330.912 x 237.600 um, 78,625 um2
utilization                     68.9% of the core, routed
setup WNS at SS, 1,000 ps       +63.4 ps
hold WNS at FF                  +8.2 ps
IR drop, ``VDD`` / ``VSS``      1.69% / 1.79%
power at the workload, SS       125.7 mW
SLVT share                      14.93% of the logic cells
==============================  ================================

15. Spare cells
===============

The spare revision ``rmsc_spare`` is the routed 1.0 GHz revision with spare
cells added on sites where fill and decap stood, so that a later change of
function can be made on the metal and via layers alone. No logic, tap or
clock cell moves, and no wire of another net changes. The spares are
planned by the rule below from the revision's layout, before any change is
known, by ``scripts/spare_plan.py`` from ``spare/mix.tsv`` and
``spare/grid.tsv``.

15.1 Count and mix
------------------

About 1% of the logic instances are spares. The 1.0 GHz revision holds
97,119 logic cells, so 972 spares are placed in 54 clusters of 18. Each
cluster takes the functions that make up most of the netlist, the two-input
gates twice, one scan flop of the design's own kind, and a constant cell.
All spares are LVT, so the SLVT share of section 12 only falls. The
clusters are listed below.

=============  ==========================  ===========  =======
Kind           Cell                        Per cluster  Total
=============  ==========================  ===========  =======
inverter       ``INVx1_ASAP7_75t_L``       2            108
buffer         ``BUFx2_ASAP7_75t_L``       1            54
NAND2          ``NAND2xp5_ASAP7_75t_L``    2            108
NOR2           ``NOR2xp33_ASAP7_75t_L``    2            108
AND2           ``AND2x2_ASAP7_75t_L``      1            54
OR2            ``OR2x2_ASAP7_75t_L``       1            54
AOI21          ``AOI21xp5_ASAP7_75t_L``    1            54
OAI21          ``OAI21xp5_ASAP7_75t_L``    1            54
AOI22          ``AOI22xp5_ASAP7_75t_L``    1            54
OAI22          ``OAI22xp5_ASAP7_75t_L``    1            54
AO22 (mux)     ``AO22x1_ASAP7_75t_L``      1            54
XOR2           ``XOR2xp5_ASAP7_75t_L``     1            54
XNOR2          ``XNOR2xp5_ASAP7_75t_L``    1            54
scan flop      ``SDFHx1_ASAP7_75t_L``      1            54
tie high       ``TIEHIx1_ASAP7_75t_L``     1            54
total                                      18           972
=============  ==========================  ===========  =======

Each cluster also holds one ``TIELOx1_ASAP7_75t_L``, which ties every
input of its spares, the flop's clock, data, scan and enable pins among
them. The tie cells are not counted as spares. A metal change frees a spare
input by moving it off the tie net. Spare outputs are left open, and
spares and tie nets are marked dont_touch. The spares and their tie cells
take 93.7 um2.

15.2 Grid
---------

The clusters stand on a regular grid over the logic band and one cluster
sits in the middle of each macro channel and side strip, north and south,
as listed below.

==================  ===========================  ===========================
Area                x (um)                       y (um)
==================  ===========================  ===========================
logic band          15.66 + 27 k, k = 0 to 13    103.16, 137.16, 171.16
macro channels      55.39, 125.87, 216.37,       44.16 and 230.16
                    306.88
side strips         16.17, 366.14                44.16 and 230.16
==================  ===========================  ===========================

Each cell takes the free run of fill nearest its grid point, the tie cell
first and then the widest cells. A site is skipped where other nets' wiring
would shut its pins in once that wiring is held: an M1 wire or V1 cut
within one site of the cell, two M2 wires across its whole width or three
over any part of it, more than 12 M3 and M4 wires a micron over it, or any
M2 wire over the scan flop, which draws on M2 itself. Every cell of 31
clusters lies within 1.2 um of its grid point and of 48 within 4 um. The
other six stand in the dense wiring of the pass datapaths, the farthest
(``b208``) reaching 11.7 um. The farthest logic cell from the nearest spare
of each kind is given below.

=============  ==============
Kind           Farthest (um)
=============  ==============
inverter       52.3
buffer         53.3
NAND2          52.8
NOR2           52.4
AND2           53.7
OR2            52.6
AOI21          53.9
OAI21          53.9
AOI22          53.2
OAI22          53.8
AO22           53.4
XOR2           52.9
XNOR2          53.5
scan flop      53.5
tie high       53.5
=============  ==============

These distances are Manhattan, between cell centres. The farthest cells lie
at the ends of the 84 um macro channels, which hold one cluster each.

15.3 Insertion
--------------

The 744 fill and decap cells on the chosen sites are removed and the gaps
are filled again. The tie nets are routed on M2 and M3 in a session in
which every other net is held as special wiring, and their wiring is then
spliced into the layout. Because no other wire moves, the clock trees and
the crossing window of the 1.0 GHz revision stay as they were.

16. Register revision 2 on the metal layers
===========================================

The metal revision ``rmsc_metal`` is the spare revision with register
revision 2 (*RMSC Remosaic Engine: Interface*, section 3.3) made on the
metal and via layers alone. No cell is added, removed, moved or resized,
and the base layers of the spare revision are kept. The released RTL,
testbench and model stay as they are: the change is a set of patches in
``eco/rev2`` that make applies to a copy under ``build/rev2``, which the
second design file ``design_rev2.json`` names.

16.1 Patch
----------

The patched RTL is synthesized by the base's own script, and the logic
that differs is mapped by hand onto spares, with the nets to tap found in
the routed netlist and each proved over its whole support by
``scripts/metal_patch.py``. The function takes nine spares of cluster
``pass0n``, the nearest to the register file and the input stage, and two
more of that cluster serve the timing of section 16.3, as listed below.
The patch is kept as 46 pin moves in ``metal/patch.tsv``: 38 for the
function, one bypass and seven for the hold delay.

=========================================  ==========  =============  ======================================================
Net                                        Cell        Distance (um)  Function
=========================================  ==========  =============  ======================================================
``eco_rev2_height_13_14``                  NAND2       7.9            HEIGHT[13] or HEIGHT[14]
``eco_rev2_height_15``                     inverter    7.1            HEIGHT[15]
``eco_rev2_height_fits``                   NOR2        0.5            HEIGHT below 8,192
``eco_rev2_height_ok``                     AND2        8.1            HEIGHT at least 4 and below 8,192
``eco_rev2_rdata8``                        AO22        15.6           RDATA[8] cleared on an ID read
``eco_rev2_rdata9``                        XNOR2       16.0           RDATA[9] set on an ID read
``eco_rev2_stripes_reset``                 OAI21       12.1           reset or STRIPES clear, into stripes_q[7:1]
``eco_rev2_stripes_reset_n``               inverter    18.0           its inverse, into stripes_q[7:1]
``eco_rev2_stripes_count0``                OR2         14.6           stripes_q[0] counted from 0 while cleared
``eco_rev2_hold_line_open_DFFE_PP_D_0``    NAND2       3.8            hold delay in front of line_open, inverting
``eco_rev2_hold_line_open_DFFE_PP_D_1``    NOR2        4.7            hold delay in front of line_open, inverting
=========================================  ==========  =============  ======================================================

Distances are Manhattan, from the spare to the centroid of the pins that
it connects. The ID read, the STATUS write and HEIGHT enter through nets
that the released netlist already holds, so the patch needs no new
decoding. The two gates of the hold delay have both inputs on one net, so
each inverts and the pair passes its input.

16.2 Wiring and masks
---------------------

The 28 nets whose pins change keep their wiring. Where a pin leaves a net,
the wiring on M1 to M3 that served that pin alone is removed, and wiring
from V3 up stays as a dead-end branch of the net, whose load the extracted
timing includes. The router then adds only what the change needs, on M2
and M3 with M1 for pin access, in a session in which every other wire is
held as special wiring:

- a net without wiring (a new net, or one whose only other pin left) is
  routed whole,
- a net that gains a spare input is joined to that pin by a net of its
  own, which holds the new pin and a short block pin laid on the net's
  kept M2 or M3 wire nearest to it. In the session the kept wire has a
  144 nm gap under the block pin, so the router sees no short with its
  parent. The join's wiring is added to the net's own, where it lands on
  the kept wire.

Two nets needed more, each with a rip-up window in ``metal/windows.tsv``.
A dead end of ``_0833_`` under its kept V3 covers the only clean M3 exit
of the C pin of ``u_regfile._1018_``, which joins
``eco_rev2_stripes_reset_n``, so its low wiring within 0.04 um there is
removed. ``net18608``, which gains the bypass of section 16.3, is wired by
0.13 um of M3 and two M2 stubs, too short to join a new pin to, so it is
cleared and routed whole. The masks change as follows.

==================  =============  ================================================
Masks               State          Reason
==================  =============  ================================================
base layers         kept           no cell changes
M1, V1, M2          changed        new wiring, and wiring of moved pins removed
V2, M3              changed        as M1 to M2, in 27 of the 28 nets
V3 to V8, M4 to M9  kept           no wire of the change reaches them
==================  =============  ================================================

``scripts/mask_diff.py`` compares the two routed layouts mask by mask, and
``scripts/metal_wiring.py check`` proves every changed net connected
through its own shapes with no shape on a pin of another changed net. The
sign-off's ``[frozen]`` table holds V3 to M9. A patch that touches only
nets wired on M1 to M3 needs 23 spares, 11 of them 62 to 133 um from their
logic, and misses setup by 1,154 ps at SS (run m01), so the patch on
cluster ``pass0n`` is the one made.

16.3 Timing of the crossings
----------------------------

HEIGHT's check lies on the stream's acceptance path from
``u_regfile.height_q`` to the input stage's black level registers, which
crosses from ``axil_clk`` to ``clk`` in one ``clk`` period, so the AND2 of
``eco_rev2_height_ok`` lowered that path's setup slack at SS from +55.0 ps
to +7.4 ps in the views (run m03), and with it the time by which the chip
may let ``axil_clk`` arrive late (*RMSC Remosaic Engine: Integration
Notes*, section 1.1). The patch therefore adds two timing edits, which
``scripts/metal_patch.py`` checks to keep the function (run m04):

- the NAND3 ``u_input._0844_`` reads the path through its pin A from the
  input of the hold buffer ``hold20919`` instead of its output, which
  takes 63.3 ps at SS off the path, while the buffer's other load keeps
  it;
- the path through that pin to ``u_input.line_open``, a crossing whose
  hold at FF then fell to +51.0 ps, gets a spare NAND2 and NOR2 in front
  of that register's D, where no setup-critical path passes.

The views then give +69.8 ps of setup from ``axil_clk`` to ``clk`` at SS,
and +67.4 ps and +60.6 ps of hold at FF from ``axil_clk`` to ``clk`` and
back.

17. Four-pass derivative
========================

The four-pass derivative ``rmsc_p4`` is the part for the sensor's faster
readout mode. It is register revision 2 of the metal revision (section 16)
with four refinement passes instead of three, at 1.0 GHz, with the ports,
pin edges, port budgets, Vt cap and targets of the released block. The
four passes are identical and hold 93% of the cells and 16 of the 20
macros, so the pass is hardened once as the block ``rmsc_p4_pass`` and
placed four times in the top. The released RTL, testbench, model and
scripts stay as they are. The derivative's changes are the patches of
``p4/``, applied by ``make p4-sources`` on top of the register revision 2
patches to a copy under ``build/p4``, which ``design_p4.json`` and
``design_p4_pass.json`` name.

17.1 Levels
-----------

The two levels and their files are listed below.

================  ================  ==============================================  ===============================
Level             Top module        Contents                                        Flow, configuration
================  ================  ==============================================  ===============================
``rmsc_p4``       ``rmsc``          input stage, raw window with four               ``p4/top.mk``,
                                    ``fakeram_256x128``, white interpolation,        ``signoff/rmsc_p4.toml``
                                    residual seed, register file, status, output
                                    stage, four instances ``g_pass[0..3].u_pass``
``rmsc_p4_pass``  ``rmsc_p4_pass``  one refinement pass with its three channels     ``p4/pass.mk``,
                                    and four ``fakeram7_256x256``                   ``signoff/rmsc_p4_pass.toml``
================  ================  ==============================================  ===============================

The pass is laid out first and hands the top its views (LEF abstract, GDS,
netlist, SPEF, and a Liberty model for each of the slow, typical and fast
corners). The top reads them as a macro. ``make p4-pass``, ``make p4-top``
and ``make p4-own-checks`` (or ``make own-checks OWN_LEVEL=rmsc_p4``) build
the two levels and run the project's checks of the hierarchy.

17.2 RTL
--------

The changes to register revision 2 are listed below.

=========================  ==================================================================
Item                       Derivative
=========================  ==================================================================
``PASSES``                 4
ID                         0x524D0204
CONTROL                    bits 7:4 bypass passes 0 to 3
STRENGTH                   four 8-bit strengths, reset value 0x10101010
pass module                ``rmsc_p4_pass``, no parameter, with ``scan_in[15:0]`` and
                           ``scan_out[15:0]`` (the outputs tied low until the chains are
                           stitched)
configuration bundle       each pass reads its bypass bit and strength from the lowest
                           per-pass fields and hands on the bundle with the per-pass
                           fields rotated down by one pass, its own at the top
core reset                 a register beside each pass's ``reset`` pin, and a matching
                           register for the top's own units
test bypass                a kept wire (``test_mode`` and the inverted pin) ORed with the
                           synchronizer
=========================  ==================================================================

After four passes the rotated fields are back in their places, so the
output stage reads the bundle as it came in. The core's units enter and
leave reset at the fourth ``clk`` edge after ``rst_n`` changes, one edge
later than in the released block, and every unit, the passes included, does
so at the same edge. Data latency is unchanged.

Synthesis builds the bypass ``test_mode ? ~rst_n : sample[1]`` as one gate
with a third term of the pin and the synchronizer, so that the output is
known where both arms agree. That term keeps the pin's path to every reset
consumer live with ``test_mode`` held low, and the timer and the crossing
search then follow ``rst_n`` into the passes' reset pins. Written with the
gated pin as a kept wire, the bypass is built as an AND of the pin with
``test_mode`` and an OR, which case analysis cuts as in the released block.

At ``WIDTH`` = 2,048 and four passes the latency of section 3.3 is 12,390
clocks, one clock inside the limit of 4,127 + 4 x 2,066 = 12,391, so the
hierarchy adds no register stage. The six virtual lines of a stripe
(2 + ``PASSES``) take six of the line times of the shortest blanking and
end 7 clocks before the earliest legal next start.

17.3 Pass budgets
-----------------

The pass's outputs leave its stream registers, but its inputs are not
registered: ``in_valid`` enables about 300 assembly and shadow flops, and
``in_data`` feeds the window. A path between two passes is therefore the
previous pass's output register, its port buffer, the wire across the gap
between the two outlines and the next pass's input logic. One set of
budgets serves all four copies, pass 0 fed by the seed's registers and
pass 3 feeding the output stage included. The budgets are set in the
pass's configuration and constraints as listed below, and counted from the
mean clock arrival at the pass's registers.

=====================  ==========  ==========  ======================================================
Ports                  Max (ps)    Min (ps)    Reason
=====================  ==========  ==========  ======================================================
``in_*``               200         0           the sending pass's clock-to-output (at most 170 ps,
                                               below) and the gap wire; the minimum stands below
                                               their least delay of about 15 ps, which leaves that
                                               margin for the sending pass's tree
``out_*``              800         0           the receiving pass's input logic, which the input
                                               budget leaves 770 ps of the period
``reset``              700         0           the top's synchronizer output along the south
                                               channel, ending on one register
``scan_en``            600         0           the top's pin (420 ps) and its buffer tree
``scan_in*``           420         0           as the top's scan inputs
``scan_out*``          480 out     0           as the top's scan outputs
all, shift mode        3,000       0           the tester at 100 MHz
=====================  ==========  ==========  ======================================================

Input and output budgets add up to the period, so on a path between two
passes that meet both, 30 ps less the gap wire's delay is left over. The
first layout with 150 ps in and 850 ps out left the output registers 120 ps
and failed by 1.3 ps at the clock tree, on ``out_cfg`` from a shadow
register clocked 32 ps after the mean (run ``d01``). The project's own check
holds the budgets against the flat arrivals (section 17.8). Hold at FF
across a boundary is repaired inside the pass against the minimum of 0 ps.

17.4 Outline
------------

The top's core is sized at 50% from the synthesized cells of all levels and
the 20 macros, as listed below.

=========================  ===============  ==============================================
Quantity                   Value            Derivation
=========================  ===============  ==============================================
top's standard cells       1,054 um2        synthesized top, 7,743 cells
pass's standard cells      3,391 um2        synthesized pass, 26,559 cells, four times
macro area                 50,306 um2       4 x 16.72 x 84 plus 16 x 33.25 x 84 um
core area needed           129,849 um2      (1,054 + 4 x 3,391 + 50,306) / 0.50
core                       426.384 x        1.4:1, height rounded up to 2.16 um steps,
                           304.560 um       width to whole sites
die                        430.704 x        core plus a 2.16 um margin on every side,
                           308.880 um       133,036 um2 at 1.394:1, goal 135,500 um2
=========================  ===============  ==============================================

The area needed lies 10 um2 below the next height step (129,860 um2).
Five more square microns of synthesized cells would raise the core by one
step, to a die of 433.728 x 311.040 um (134,906 um2, still within the
goal), and the floorplan would take the south channel as the difference
of the core and pass heights, 12.96 um.

The pass's outline is the top's core height less a south channel of
10.8 um (293.76 um), by 88.128 um. The passes stand in one row on the
channel at a slice pitch of 89.856 um, nine M9 strap pitches of 9.984 um
and 468 periods of the 0.192 um reserved-track grid, so the straps and the
reserved M7 tracks of every copy fall on the top's. Each pass's outline is
1.728 um narrower than its slice, and the top routes the stream joins
across that gap on M4 between pins at equal heights, ``out_*`` on the east
edge of one pass facing ``in_*`` on the west edge of the next, 0.96 um
apart in the middle of the logic band, so the top's router reaches every
stream pin from the gap.

Inside the pass, line 0 is a facing pair at the north edge and line 1 a
facing pair at the south edge, each macro against the pass's west or east
edge, with a channel of 21.61 um between them and the logic band between
the rows. ``clk``, ``reset``, ``scan_en`` and the 32 chain pins stand on
the south edge, 2.47 um apart, chain ``i``'s input and output side by side
and ``clk``, ``reset`` and ``scan_en`` in the middle, under the channel.

In the top, the first pass stands at x = 56.064 um and the others every
89.856 um. The raw line pairs take the west end, from the core's edge to
pass 0's keep-out, with a channel of 16.44 um, line 0 and 1 north and line 2
and 3 on the south channel. The front units and the register file are
placed in the band between them, the output stage in the east end
(14.78 um). The status unit is fenced into the south channel's west end,
because the output stage's done event crosses the die to it and the passes
leave that event only the channel: placed by the register file at the
north-west, its estimated wire ran over the passes, and the clock-tree
stage stopped on its slew (run ``d02``).

17.5 Power grid
---------------

The pass's grid is the base's (section 11.3) with the pass macros alone:
M1 and M2 rails, M9 straps of 1.6 um at 9.984 um (VDD to VSS 4.992 um) and
M8 straps over the macros. Its M9 straps are its supply pins, nine of VDD
and nine of VSS, the first centred 1.04 um into the pass. The abstract keeps
them as pins and drops the bloated M9 obstruction, which would short every
strap of the top (``p4/abstract_m9.py``).

The top's grid is the base's with the raw macros alone. Its straps are
centred at 7.184 um and every 9.984 um, and each pass is placed where its
own straps fall under them. The grid builder stops the top's straps at the
passes, so the top draws its straps and supply pins over each pass's at
their full length, from the channel's strap ends to the core's top edge.
Every pass is so fed along its straps, as in its own run. Sign-off's IR
check of the top feeds the top over its M9 supply pins and counts each pass
with its own run's power.

17.6 Clocks
-----------

Each pass builds its own tree from its ``clk`` pin, with the base's
settings. Its registers are clocked 217.3 ps after the pin at SS in its
own run, which counts the driving cell of its constraints, and its timing
views, written without that cell, carry the insertion delay as the clock
tree path of ``clk`` (213.5 ps at SS, 162.9 ps at TT and 133.2 ps at FF,
mean of least and greatest at the smallest slew). The top's tree builder takes the passes as sinks with that
insertion delay and balances their registers against the top's own. A
pass still early by more than half a delay buffer would get buffers at its
pin (``CTS_BALANCE_STEP``, 16 ps). The axil_clk tree is brought to the mean
arrival of clk by a buffer chain, as in the base.

17.7 Scan
---------

Each pass has 16 chains of 270 or 271 flops, stitched by placement as in
the base. The top's chain ``i`` runs from ``scan_in[i]`` through the four
passes' chains ``i``, joined as the RTL joins them, and then through a
strip of the east end's flops and a strip of the west end's flops to
``scan_out[i]`` on the south edge. The passes' chain inputs so keep their
RTL drivers, which the equivalence checks compare. The 16 chains hold
1,209 to 1,213 flops each.

17.8 Results
------------

Both levels are signed off whole, the pass first (runs s24 and s25), and
the project's own checks judge the hierarchy (runs d04 and d05). The figures are
listed below.

=====================================  ============================================
Figure                                 Four-pass derivative
=====================================  ============================================
die                                    430.704 x 308.880 um, 133,036 um2, 1.394:1
pass outline                           88.128 x 293.760 um, 60.0% utilized
utilization over both levels           52.7% of the top's core
setup WNS at SS                        top +47.2 ps, pass +60.7 ps, flat +48.4 ps
hold WNS at FF                         top +14.2 ps, pass +13.7 ps, flat +10.1 ps
pass views against flat timing         within 0.2 ps under the same port
                                       references (limit 5 ps, run d05)
pass budgets, flat                     inputs 19.2 to 173.1 ps, outputs need
                                       at most 677.8 ps
cells                                  top 7,743, pass 26,559 at synthesis;
                                       113,872 logic cells over both levels
SLVT share over both levels            17.43%
power at the workload, SS              159.4 mW, of which each pass 34.1 mW
IR drop                                pass 1.62%, top at the pass pins 0.001%,
                                       sum 1.62%; top's own cells 1.80%
latency, 2,048 pixels                  12,390 clocks (limit 12,391)
chains                                 16 of 1,209 to 1,213 flops
=====================================  ============================================


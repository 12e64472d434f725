.. ===========================================================================
.. interface.rst: ports, registers and access rules of rmsc
.. ===========================================================================

================================
RMSC Remosaic Engine: Interface
================================

1. Ports
========

The ports of ``rmsc`` are listed below, each with the die edge on which its
pin is placed.

=====================  ===  =====  ==========  =====  ==============================================
Port                   Dir  Width  Clock       Edge   Function
=====================  ===  =====  ==========  =====  ==============================================
``clk``                in   1                  south  core clock, 960 MHz (1.0 GHz after ECO)
``rst_n``              in   1      async       south  core reset, active low
``axil_clk``           in   1                  north  AXI4-Lite clock, ``clk`` divided by 2
``axil_rst_n``         in   1      async       north  AXI4-Lite reset, active low
``s_axis_tvalid``      in   1      clk         west   raw pixel valid
``s_axis_tdata``       in   12     clk         west   raw pixel
``s_axis_tuser``       in   1      clk         west   first pixel of a stripe
``s_axis_tlast``       in   1      clk         west   last pixel of a line
``m_axis_tvalid``      out  1      clk         east   Bayer pixel valid
``m_axis_tdata``       out  12     clk         east   Bayer pixel
``m_axis_tuser``       out  1      clk         east   first pixel of a stripe
``m_axis_tlast``       out  1      clk         east   last pixel of a line
``s_axil_awvalid``     in   1      axil_clk    north  write address valid
``s_axil_awready``     out  1      axil_clk    north  write address ready
``s_axil_awaddr``      in   12     axil_clk    north  write byte address
``s_axil_wvalid``      in   1      axil_clk    north  write data valid
``s_axil_wready``      out  1      axil_clk    north  write data ready
``s_axil_wdata``       in   32     axil_clk    north  write data
``s_axil_wstrb``       in   4      axil_clk    north  write byte strobes
``s_axil_bvalid``      out  1      axil_clk    north  write response valid
``s_axil_bready``      in   1      axil_clk    north  write response ready
``s_axil_bresp``       out  2      axil_clk    north  write response
``s_axil_arvalid``     in   1      axil_clk    north  read address valid
``s_axil_arready``     out  1      axil_clk    north  read address ready
``s_axil_araddr``      in   12     axil_clk    north  read byte address
``s_axil_rvalid``      out  1      axil_clk    north  read data valid
``s_axil_rready``      in   1      axil_clk    north  read data ready
``s_axil_rdata``       out  32     axil_clk    north  read data
``s_axil_rresp``       out  2      axil_clk    north  read response
``scan_en``            in   1                  south  scan shift enable
``test_mode``          in   1                  south  test mode, bypasses the reset synchronizers
``scan_in``            in   16                 south  scan chain inputs
``scan_out``           out  16                 south  scan chain outputs
=====================  ===  =====  ==========  =====  ==============================================

There is no ``tready`` in either direction. In functional mode ``scan_en``
and ``test_mode`` must be held low.

2. Pixel streams
================

Section 3 of the specification gives the stripe structure, blanking and
latency. A pixel is taken whenever ``s_axis_tvalid`` is high at a rising
edge of ``clk``, and ``m_axis`` presents one pixel at each edge at which
``m_axis_tvalid`` is high. ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are 0 while ``m_axis_tvalid`` is low.

3. Registers
============

3.1 Register map
----------------

The register file is a 32-bit AXI4-Lite slave on ``axil_clk`` with a 12-bit
byte address. Address bits 1:0 are ignored. The registers are listed below.

======  ==========  ======  ===========  =================================================
Offset  Name        Access  Reset        Contents
======  ==========  ======  ===========  =================================================
0x000   ID          RO      0x524D0103   identifier 0x524D, revision 0x01, ``PASSES``
0x004   CONTROL     RW      0x00000000   block bypass, bypass of each pass
0x008   STRIPE      RW      0x00000800   width, x phase, y phase
0x00C   HEIGHT      RW      0x00001800   lines in a stripe
0x010   BLACK_RG    RW      0x00000000   black level of R and G
0x014   BLACK_BW    RW      0x00000000   black level of B and W
0x018   STRENGTH    RW      0x00101010   strength of each pass
0x01C   STATUS      RO/W1C  0x00000000   stripe in progress, stripe count, error flags
======  ==========  ======  ===========  =================================================

Every other offset is unmapped. Bits that the fields below do not name read
as 0 and ignore writes.

3.2 Fields
----------

The fields of each register are as follows.

==========  ======  ============  ==================================================
Register    Bits    Field         Meaning
==========  ======  ============  ==================================================
ID          31:16   IDENT         0x524D
ID          15:8    REVISION      0x01
ID          3:0     PASSES        number of refinement passes (3)
CONTROL     0       BYPASS        block bypass, raw pixel out without black level
CONTROL     6:4     PASS_BYPASS   bit ``4 + p`` bypasses pass ``p`` (0 to 2)
STRIPE      11:0    WIDTH         pixels a line, 4 to 2,048
STRIPE      17:16   X_PHASE       absolute x of the first pixel, modulo 4
STRIPE      21:20   Y_PHASE       absolute y of the first pixel, modulo 4
HEIGHT      15:0    HEIGHT        lines a stripe, at least 4
BLACK_RG    11:0    BLACK_R       black level of R sites
BLACK_RG    27:16   BLACK_G       black level of G sites
BLACK_BW    11:0    BLACK_B       black level of B sites
BLACK_BW    27:16   BLACK_W       black level of W sites
STRENGTH    7:0     STRENGTH_0    strength of pass 0 (16 is unity)
STRENGTH    15:8    STRENGTH_1    strength of pass 1
STRENGTH    23:16   STRENGTH_2    strength of pass 2
STATUS      0       BUSY          a stripe is accepted and its last pixel has not
                                  left, or it ended short and the next start has
                                  not come (RO)
STATUS      15:8    STRIPES       stripes output completely, modulo 256 (RO)
STATUS      16      ERR_LINE      line length, line timing, tlast or line count
                                  error (W1C)
STATUS      17      ERR_START     tuser error or pixel outside a stripe (W1C)
STATUS      18      ERR_BLANK     stripe started inside the blanking (W1C)
STATUS      19      ERR_SIZE      stripe under 4 x 4 or wider than 2,048 (W1C)
==========  ======  ============  ==================================================

Section 7 of the specification gives the cause and action of each error.
Settings reach the core when the next stripe is accepted (specification,
section 6.2).

3.3 Register revision 2
-----------------------

The released parts implement register revision 1, as sections 3.1 and 3.2
describe it. The metal-layer change of the 1.0 GHz part (``rmsc_metal``)
implements register revision 2, which software tells apart by ID.REVISION.
Revision 2 differs from revision 1 only in the three points below.

==============  ==========================================  ==========================================
Item            Revision 1                                  Revision 2
==============  ==========================================  ==========================================
ID              0x524D0103 (REVISION 0x01)                  0x524D0203 (REVISION 0x02)
STATUS.STRIPES  read only                                   a write to STATUS with WSTRB[1] high and
                                                            WDATA[8] = 1 sets STRIPES to 0
ERR_SIZE        WIDTH outside 4 to 2,048 or HEIGHT under 4  also HEIGHT over 8,191 (any of HEIGHT
                at ``s_axis_tuser``                         bits 15:13 set) at ``s_axis_tuser``
==============  ==========================================  ==========================================

In revision 2 a write to STATUS with WSTRB[1] high and WDATA[8] = 0 leaves
STRIPES unchanged, and WDATA[15:9] are ignored. The HEIGHT register keeps
all 16 bits in both revisions, and a stripe with HEIGHT over 8,191 is
rejected exactly as one that is too narrow (specification, section 7),
because the autofocus statistics beside the block count a stripe's lines in
13 bits.

4. AXI4-Lite transfers
======================

The slave takes one write and one read at a time. AW and W are accepted
independently and in either order. AWREADY is high while the slave holds no
write address and no write response is waiting, and WREADY likewise for
write data. A write is performed at the ``axil_clk`` edge that accepts the
later of its AW and W beats (or both), and BVALID rises after that edge.
ARREADY is high while no read response is waiting, and RVALID rises after
the edge that accepts AR. READY signals do not wait for VALID, so the slave
takes at most one write and one read in every two ``axil_clk`` cycles. The
five handshake outputs are gated by the ``axil_rst_n`` synchronizer, so they
are low while the port is in reset and active from the first cycle after it.

Responses are OKAY (0b00) at every mapped offset and SLVERR (0b10) at an
unmapped one. A write to an unmapped offset changes nothing, and a read there
returns 0.

5. Collisions and ordering
==========================

Where requests meet on one address or resource, the outcome is as follows.

==================================================  ===========================================================
Case                                                Outcome
==================================================  ===========================================================
read accepted at the edge that performs a write     the read returns the value before the write
to the same register
write and read to different registers at one edge   both act, independently
byte strobes                                        each byte lane with WSTRB high is written, and a field
                                                    that spans lanes changes only in the strobed bytes
W1C bit written with its strobe low                 unchanged
W1C with 1 at the edge of a hardware set            the flag stays set
W1C with 0                                          unchanged
write to ID or to STATUS bits 15:0                  ignored, response OKAY (revision 2: ignored but for the
                                                    STRIPES clear of section 3.3)
STRIPES clear at the edge that counts a stripe      STRIPES reads 1 after that edge, because the clear acts
(revision 2)                                        on the count before the edge and the stripe counted at
                                                    that edge is kept
write while a stripe is in progress                 performed at once in the register file, and the core
                                                    takes it at the next accepted stripe. STATUS does not
                                                    show an acceptance while another stripe is in the
                                                    block, so software times a stripe's settings from the
                                                    source's tuser of the stripe before
write performed at the edge at which ``s_axis``     the stripe and its size check take the new value, and a
presents an accepted stripe's first pixel           write at a later edge reaches the next stripe
write during ``axil_rst_n``                         not accepted (AWREADY and WREADY low)
status event during ``axil_rst_n``                  lost, while BUSY follows its definition
two events of one kind in one ``axil_clk`` cycle    one flag set, while STRIPES counts each completed stripe
                                                    because two stripes never end within two ``clk`` cycles
BUSY and STRIPES at a stripe's end                  BUSY clears no earlier than STRIPES counts the stripe,
                                                    and a read accepted 4 or more ``clk`` cycles after the
                                                    last pixel sees both updated. An error flag is seen by
                                                    a read accepted 6 or more ``clk`` cycles after the
                                                    pixel or clock that causes it, and BUSY by a read
                                                    accepted 4 or more ``clk`` cycles after an accepted
                                                    stripe's first pixel
==================================================  ===========================================================

6. Resets
=========

Each reset is sampled by a two-flop synchronizer of its own clock, so it acts
two cycles after the pin, and must be held for at least two cycles with the
clock running. A reset of one domain alone leaves the other running. The
effect of each reset is as follows.

==============  ============================================  ===================================================
Reset           Register file and AXI4-Lite port              Core and pixel ports
==============  ============================================  ===================================================
``rst_n``       unchanged and running                         stripes in flight lost, ``m_axis_tvalid`` low,
                                                              BUSY clear, input pixels ignored until the reset
                                                              ends, then a stripe must start with ``tuser``
``axil_rst_n``  registers to reset values, AWREADY, WREADY    unchanged, stripes in flight finish with their
                and ARREADY low, BVALID and RVALID low        shadows, and status events during the reset are
                                                              lost, while BUSY, which the core keeps, follows
                                                              its definition
==============  ============================================  ===================================================

Both ports accept a transfer in the first cycle after their reset ends.

7. Four-pass derivative
=======================

The four-pass derivative ``rmsc_p4`` implements register revision 2 with
four refinement passes. Its ports, transfers, collisions and the effect of
each reset are those of the sections above, with the differences listed
below.

==================  ==========================================  ==========================================
Item                Released parts, revision 2                  Four-pass derivative
==================  ==========================================  ==========================================
ID                  0x524D0203                                  0x524D0204 (PASSES 4)
CONTROL             bits 6:4 PASS_BYPASS, passes 0 to 2         bits 7:4 PASS_BYPASS, passes 0 to 3
STRENGTH            bits 23:0, three strengths,                 bits 31:0, four strengths, STRENGTH_3 in
                    reset value 0x00101010                      bits 31:24, reset value 0x10101010
latency, 2,048      10,324 clocks                               12,390 clocks
pixels
``rst_n``           acts two ``clk`` cycles after the pin       acts three ``clk`` cycles after the pin,
                                                                at the fourth ``clk`` edge
==================  ==========================================  ==========================================

The core reset passes one more register before every unit of the core, so
``rst_n`` takes effect, and is released, one ``clk`` cycle later than in
the released parts, at the same edge in every unit. ``axil_rst_n`` acts as
in section 6. The pixel port accepts a stripe in the first cycle after the
core reset ends, as before.

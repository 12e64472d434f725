.. ===========================================================================
.. r01.rst: first full synthesis and placement at 960 MHz
.. ===========================================================================

======================================
Run r01: First Synthesis and Placement
======================================

The full design (RTL at commit 8a6b01b, three passes, 16 macros) was
synthesized, floorplanned, globally placed and placed with repair under
the 960 MHz functional constraints at the slow corner, with 5% derates and
30 ps setup uncertainty, and with scan flops and clock gates included.
Clocks are ideal, and parasitics are estimated from placement.

Synthesis gave 85,951 cells and 11,121 um2 of standard cells, with 13.6% of
the cells in SLVT. A second synthesis with four passes (``r01-p4``) gave
112,287 cells, so ``PASSES`` stays 3 (specification, section 12).

At global placement the worst paths ran from the last flop of a scan chain
to its ``scan_out`` pin, because the chains were stitched after the pins
were placed:

.. code-block:: text

   slack_ps  startpoint                                      endpoint
     -316.1  u_regfile.width_q[6]/QN                         scan_out[13]
     -139.3  g_pass[2].u_pass....weighted_c[110]/QN          scan_out[9]
      -67.3  g_pass[2].u_pass....weighted_c[2]/QN            ...weighted_sum_d[20]/D

The worst functional paths were the eight-input sums of the weighted
residuals in each pass (stage 5), 40 to 67 ps short. Placement repair
buffered the scan outputs and resized the sum trees, with no RTL change.
The figures of both placement steps are compared below.

=====================  ================  ============
Figure                 Global placement  Placement
=====================  ================  ============
WNS (ps)               -316.1            +20.2
TNS (ps)               -2,013.0          0
failing endpoints      76                0
cells                  91,352            91,408
SLVT share             7.9%              8.8%
=====================  ================  ============

The placed WNS meets the target of about -52 ps with 72 ps to spare. It
includes no clock tree, hold repair or routing, so it is not a sign-off
figure.
The equivalence proof of the global-placement netlist against the RTL
passed. The shift mode, hold, IR drop and routing were not run.

.. image:: r01_placed.png

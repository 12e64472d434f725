.. ===========================================================================
.. d04.rst: own checks of the four-pass hierarchy on the repaired RTL
.. ===========================================================================

============================================================
Run d04: Own Checks of the Four-Pass Hierarchy, Repaired RTL
============================================================

``make p4-own-checks THREADS=8`` read the layouts of run r04 and the
sign-off runs s24 and s25, at commit e60d640. 26 of its 30 checks pass.
A first attempt at ``THREADS=4`` began to rebuild the pass, since the
stages' stamps hold the thread count, and was stopped; the pass rebuilt at
8 threads gave the routed DEF of release 1.5 again.

=================================  =====================  =====================
Figure                             Run d03 (release 1.5)  Run d04
=================================  =====================  =====================
flat setup, SS                     +15.7 ps               +48.4 ps
flat hold, FF                      +13.8 ps               +10.1 ps
pass views against flat timing     3.8 ps                 10.9 ps, fails 5 ps
pass inputs, flat                  15.1 to 181.7 ps       19.2 to 173.1 ps
pass outputs need                  573.2 ps               677.8 ps
IR sum                             1.62%                  1.62%
SLVT over both levels              17.42%                 17.43%
utilization over both levels       52.7%                  52.7%
crossing hold at FF, ``axil_clk``  +39.3 ps               +38.5 ps
to ``clk``
crossing hold at FF, ``clk`` to    +48.9 ps               +49.4 ps
``axil_clk``
=================================  =====================  =====================

The four ``pass_view`` checks fail on one pin group, pass 0's
``scan_in``. The pass's views read hold there better than flat timing
does, and every other pin group of the four passes lies within the limit.

.. code-block:: text

   mode   corner check  pins                          flat      view  view-flat
   func   fast   hold   g_pass[0].u_pass/scan_in      42.4      53.3       10.9
   func   slow   hold   g_pass[0].u_pass/scan_in      90.7     100.6        9.9
   RESULT pass_view_func_fast optimism_ps=10.9 5 FAIL

Pass 0's chain inputs are driven from the top's ``scan_in`` port buffers,
and flat timing still meets hold there by 42.4 ps at FF. The cause of the
difference, which was 3.8 ps at most on the layout of release 1.5, was not
found in this run, and the check stays open in ``signoff/pending``.

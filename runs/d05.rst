.. ===========================================================================
.. d05.rst: own checks of the four-pass hierarchy, views compared under one reference
.. ===========================================================================

===========================================================================
Run d05: Own Checks of the Four-Pass Hierarchy, One Reference for the Views
===========================================================================

``make p4-own-checks THREADS=8`` read the layouts of run r04 and the
sign-off runs s24 and s25, at commit 2d29040. All 30 checks pass. The
layouts and the pass's views are those of run d04; only the check of the
views against flat timing changed.

The top's constraints count its port delays from the register nearest
each clock's mean arrival. Run d04 compared the session with the pass's
views against a flat session that chose its own register, and in flat
timing that mean takes the passes' registers in too. At FF the flat
session took ``g_pass[3].u_pass/...residual_b[15]`` with a ``clk`` arrival
of 245.6 ps, and the session with the views took
``u_window.window_body[4][0][1]`` at 256.6 ps. Every path from the top's
``scan_in`` ports through pass 0 therefore read 11.0 ps apart, in hold and
in setup, which run d04 took for view optimism. The paths were read with
``report_checks`` in both sessions: the launch and the capture clock
paths, the port buffer and the pass's input buffers agree, and only the
input delay's reference differs.

The check now runs a third flat session a mode and corner, after the
session with the views, with the reference registers that the views'
session wrote (``clk``: ``u_window.window_body[4][0][1]``, ``axil_clk``:
``u_regfile.black_r_q[8]``). The flat slack checks keep the flat session's
own reference.

=================================  =====================  =====================
Figure                             Run d04                Run d05
=================================  =====================  =====================
flat setup, SS                     +48.4 ps               +48.4 ps
flat hold, FF                      +10.1 ps               +10.1 ps
pass views against flat timing     10.9 ps, fails 5 ps    0.2 ps
pass inputs, flat                  19.2 to 173.1 ps       19.2 to 173.1 ps
pass outputs need                  677.8 ps               677.8 ps
own checks passing                 26 of 30               30 of 30
=================================  =====================  =====================

.. code-block:: text

   mode   corner check  pins                               own      flat      view  view-flat
   func   fast   hold   g_pass[0].u_pass/scan_in          42.4      53.4      53.3       -0.1
   func   fast   hold   g_pass[1].u_pass/scan_in         114.6     114.6     114.5       -0.1
   RESULT pass_view_func_slow optimism_ps=0.2 5 PASS
   RESULT pass_view_func_fast optimism_ps=0.0 5 PASS
   RESULT pass_view_shift_slow optimism_ps=0.2 5 PASS
   RESULT pass_view_shift_fast optimism_ps=0.0 5 PASS

The column "own" is flat timing under its own reference, "flat" under the
views' reference. The timing check took 369 s. Given the pass's slow view
as its fast one, the same check failed with 125.1 ps of optimism at FF
(``pass_view_func_fast`` and ``pass_view_shift_fast``), the other two
passing.

.. ===========================================================================
.. h01.rst: hand-off SDC written by the sign-off's timer, own checks of six revisions
.. ===========================================================================

=====================================================================
Run h01: Hand-Off SDC Written by the Sign-Off's Timer, Six Revisions
=====================================================================

``make views THREADS=8`` wrote the hand-off views of the six revisions
again on the layouts of runs r04 and m03, at commit 44db755, and
``make own-checks`` judged each revision, in two streams of three. No
layout changed; only the hand-off SDC files are written another way, and
the Liberty views, which are written under them, followed.

The project's constraints count port budgets from the register nearest
each clock's mean arrival. Before this run the router's timer wrote the
hand-off SDC with all three corners loaded, and it chose another register
than OpenSTA, which reads the files in the own check ``views_sdc`` and in
the sign-off. At TT the 1.0 GHz revision's functional file took
``clk`` at 205.038 ps late, where OpenSTA's register
(``u_white.near_v_2[1]``) has 206.091 ps. The router's timer with only
the typical corner loaded chose a third register
(``g_pass[2].u_pass.cache[500]``, 204.871 ps late), 1.22 ps away. Each file
is now written by ``sta`` from the routed netlist and SPEF, one mode and
corner a session, the six sessions of a revision side by side, in 85 to
99 s a revision.

==============================  ==================  ==================
Figure                          Runs r04 and m03    Run h01
==============================  ==================  ==================
``sdc_slack``, base             0.16 ps             0.00 ps
``sdc_slack``, 1.0 GHz          1.05 ps, FAIL       0.00 ps
``sdc_slack``, 1.1 GHz          0.96 ps             0.00 ps
``sdc_slack``, compact          0.44 ps             0.00 ps
``sdc_slack``, spare            1.05 ps, FAIL       0.00 ps
``sdc_slack``, metal            1.05 ps, FAIL       0.00 ps
``liberty``, worst              0.33 ps             0.33 ps
``liberty_late``, worst         0.93 ps             0.93 ps
own checks passing              180 of 183          183 of 183
==============================  ==================  ==================

.. code-block:: text

   build/eco/views/rmsc_func_typical.sdc
   RESULT sdc_read_func_typical messages=0 0 PASS
     setup 233.23 ps against 233.23, hold 16.98 ps against 16.98 with rmsc_func.sdc
   RESULT sdc_slack_func_typical gap_ps=0.00 1.0 PASS

A hand-off file that its session left unfinished (the replay stopped where
the helper's folder was not set), with its clocks but without its port
delays, read 15,052 messages in the same check, and its slack was
unbounded, so both items failed. The metal revision was laid out again after this
run (run m04), and its own checks are listed there.

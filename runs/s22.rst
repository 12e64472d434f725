.. ===========================================================================
.. s22.rst: whole sign-offs of every level on the repaired input stage
.. ===========================================================================

==============================================================
Runs s22 to s29: Every Level Signed Off on the Repaired RTL
==============================================================

The layouts of runs r04 and m03 were signed off whole, each with
``--record``, from the checkout at commit e60d640 (the metal revision at
3785665), at the fixed thread count of 8. Two ran side by side where the
machine's memory allowed. The first attempt at the grade's run was stopped
by the kernel when three sign-offs and the hierarchy's flat timing held
the machine's 47 GB, and was run again with ``-j 4``.

=====  ==================  =============  ==========  ==========  ========  ========  =========
Run    Level               Verdict        Setup, SS   Hold, FF    IR drop   Power     Checks
=====  ==================  =============  ==========  ==========  ========  ========  =========
s22    base, 960 MHz       SIGNOFF PASS   +105.9 ps   +8.7 ps     1.79%     123.4 mW  28
s23    1.0 GHz revision    SIGNOFF PASS   +64.2 ps    +7.6 ps     1.83%     126.1 mW  29
s24    four-pass pass      SIGNOFF PASS   +60.7 ps    +13.7 ps    1.62%     34.1 mW   28
s25    four-pass top       SIGNOFF PASS   +47.2 ps    +14.2 ps    1.80%     159.4 mW  29
s26    compact             SIGNOFF PASS   +102.3 ps   +7.9 ps     1.79%     125.9 mW  28
s27    1.1 GHz grade       SIGNOFF PASS   +8.5 ps     +7.6 ps     1.93%     132.9 mW  29
s28    spare revision      SIGNOFF PASS   +64.2 ps    +7.6 ps     1.83%     126.1 mW  29
s29    metal revision      SIGNOFF PASS   +23.6 ps    +7.6 ps     1.83%     126.1 mW  29
=====  ==================  =============  ==========  ==========  ========  ========  =========

The record check is not applicable in a run that writes the record, so
each run counts one check fewer than a run that compares with it. The
pass's layout is the one of release 1.5, and its figures are those of run
s18. It was signed off again because its bench is the top's, whose RTL
changed, and the top's levels check reads the pass's run.

Function
========

The bench passes every item in each run, with the errors run's new cases
among them. Coverage is 99.75% of lines and 99.39% of branches on the
three-pass RTL and 99.76% and 99.69% on the four-pass one. The mutant
check draws the same mutants as before the repair: 29 of 30 over all
modules and 18 of 20 in control logic are caught on the three-pass RTL,
with survivors 10, 91 and 93 as before (verification, section 3), and 30
of 30 and 17 of 20 on the four-pass top, whose survivors are now 93, 96
and 98, of the same kinds as 93, 95 and 99 before.

.. code-block:: text

   note: survivor 93 (control): ...rmsc_white_interp.sv:51: u_input.reset stuck at 1 ...
   note: survivor 96 (control): ...rmsc_p4_pass.sv:271: g_pass[0].u_pass.out_valid stuck at 1 ...
   note: survivor 98 (control): ...rmsc_p4_pass.sv:394: g_pass[2].u_pass.pass_reset stuck at 1 ...

ECO and spare figures
=====================

The frozen checks count from the base: the 1.0 GHz revision adds 609
cells (0.63%), the grade then resizes 1,825 and moves 158 (2.69% with the
609), the spare revision adds 972 and routes 54 nets, and the metal
revision routes 23 nets again with V3 to M9 unchanged.

Open
====

The own checks of the same layouts (runs r04, m03 and d04) fail in two
places, listed in ``signoff/pending``: the hand-off SDC of the 1.0 GHz,
spare and metal revisions reads setup at TT 1.05 ps from the project's SDC
(limit 1.0 ps), and the pass's views read hold through pass 0's
``scan_in`` pins up to 10.9 ps more optimistic than flat timing (limit
5 ps). No release run (``make signoff`` from a clean checkout) was made on
these commits.

.. ===========================================================================
.. b01.rst: bench and mutants by the sign-off command
.. ===========================================================================

========================================
Run b01: Bench and Mutants at Sign-off
========================================

``signoff run signoff/rmsc.toml --only lock,design,bench,mutants`` was run on
the RTL and bench of commit b715ee3. The first bench run of the full suite,
before that commit, failed the ``phases`` run on an 8-pixel stripe that
followed a 12-pixel one (31 of 64 pixels wrong in rows 0 to 5). The raw
window had skipped the single write of the stripe's first line, because a
next-word read, issued on the line's last beat with the word count of the
previous stripe, took priority over it. The read is no longer issued on a
line's last beat, and every run passes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  bench        13 of 13 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 220 s
           note: survivor 10 (all): rtl/rmsc.sv:236: u_gate_front.enable stuck at 1
           note: survivor 91 (control): rtl/rmsc_pass.sv:244: ... assembly
           note: survivor 93 (control): rtl/rmsc_white_interp.sv:51: ... virtual_line
   figures: bench_passes=3 bench_pixels_per_clock=0.99659 bench_latency_cycles=10324

The bench and mutant results before and after the fix are compared below.

================================  ============  ============
Figure                            Before fix    After fix
================================  ============  ============
bench runs passing (Verilator)    8 of 9        9 of 9
mutants caught                    not run       47 of 50
================================  ============  ============

The three survivors were first read as changing no output. Their later
proofs against the frozen RTL stayed undecided (verification, section 3). Coverage, gate-level simulation and every layout check were not
part of this run.

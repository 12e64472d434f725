.. ===========================================================================
.. verification.rst: testbench runs, model tests and mutant results
.. ===========================================================================

=======================================
RMSC Remosaic Engine: Verification
=======================================

1. Testbench
============

The self-checking testbench ``tb/rmsc_tb.sv`` was written from the
specification and the interface description, without reference to the RTL's
internals. It drives both ports, compares every output pixel, ``tuser`` and
``tlast`` with the reference model's vectors in ``tests/cases``, checks that
``m_axis`` is 0 while ``m_axis_tvalid`` is low, that lines leave on
consecutive clocks, and that the latency of every pixel equals the
specification's formula. It runs in Verilator, as the sign-off runs it, and
in a four-state simulator (``make bench``).

The runs are listed below.

================  ================================================================
Run               Contents
================  ================================================================
workload          2,048-pixel lines with eight idle clocks; prints the figures
                  ``pixels_per_clock``, ``latency_cycles`` and ``passes``
resets            each reset alone in mid-traffic, with an access in the first
                  cycle after it ends
registers         reset values, fields, byte strobes, unmapped and read-only
                  offsets, AW before W and W before AW, AW, W and AR at one
                  edge, W1C swept across a hardware set
errors            short and long lines, early and missing ``tuser``, starts one
                  clock inside and exactly at the blanking limit, stripes under
                  4 x 4 and wider than 2,048
back_to_back      stripes at the minimum blanking with width, bypass and
                  strength changed between them, and writes while a stripe is
                  in flight
bypass            each pass bypassed in turn, and the block bypass
phases            all 16 phase pairs on stripes of 4 to 12 pixels, so every
                  corner meets every phase
events            error events and stripe completions at both ``clk`` phases
                  against ``axil_clk``
saturation        W 4,095 and R 0 everywhere, with every pass on and with the
                  last pass bypassed, and a horizontal edge in a red surface at
                  columns 1 and ``WIDTH - 2`` and rows 1 and ``HEIGHT - 2``
================  ================================================================

All 18 runs (nine in each simulator) pass on the RTL at commit b715ee3. The
Verilator build takes about 18 s on four jobs, and the nine Verilator runs
take about 1 s together. The workload run gives ``pixels_per_clock``
0.99659, ``latency_cycles`` 10,324 and ``passes`` 3 (run ``b01``).

The ``phases`` run found one fault: an 8-pixel stripe after a wider stripe
lost its first line in the raw line buffer, because the last beat of the
line issued a read that outranked the line's only write. It was fixed in the
raw window (commit b715ee3).

2. Model tests
==============

``tests/model/test_model.py`` holds the model to the review items: a flat
patch and edges in both directions (R2), the two-pass fill and the unknown
centre (R3), the third pass at a corner and the pass bypass (R7), the mirror
rule (R13), the saturated residual (case S2) and the stripe-edge classifier
(case S4). Each test was seen to fail on a deliberately broken copy of the
model.

3. Mutants
==========

The sign-off's mutant check (run ``b01``) drew 30 mutants over all modules
and 20 in control logic. 47 were caught, one was proved equivalent, and the
three below survived. Each is read here as changing no output, so no test can
catch it, but the tool's proof did not finish on a design of this size.

======  ====================================================  ==========================================
Number  Mutant                                                Reason it changes no output
======  ====================================================  ==========================================
10      front clock-gate enable stuck at 1                    the gate only saves power; the registers
                                                              behind it are read only while the stripe
                                                              that opened it is in the front
91      pass 1 loads its write-word assembly register on      the slot that an idle cycle overwrites is
        every cycle, not only on valid input                  written again by the next valid pixel
                                                              before the word goes to a macro
93      the white interpolation's virtual-line flag stuck     each pass consumes one virtual line as its
        at 0                                                  look-ahead, so the three virtual lines of
                                                              the front never reach the output stage,
                                                              and the passes find the bottom edge from
                                                              the last-line flag
======  ====================================================  ==========================================

4. Not run yet
==============

Gate-level simulation of the synthesized and routed netlists, coverage
against the sign-off bar, the scan shift simulation and the four-state reset
simulation of the own checks have not been run for this revision.

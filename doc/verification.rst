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
internals. It drives both ports and compares every output pixel, ``tuser``
and ``tlast`` with the reference model's vectors in ``tests/cases``. It also
checks that ``m_axis`` is 0 while ``m_axis_tvalid`` is low, that lines leave
on consecutive clocks, and that the latency of every pixel equals the
formula of the specification. The testbench runs in Verilator, as the
sign-off runs it, and in a four-state simulator (``make bench``).

The runs are listed below.

================  ================================================================
Run               Contents
================  ================================================================
workload          2,048-pixel lines with eight idle clocks, printing the
                  figures ``pixels_per_clock``, ``latency_cycles`` and
                  ``passes``
resets            each reset alone in mid-traffic, with an access in the first
                  cycle after it ends
registers         reset values, fields, byte strobes, unmapped and read-only
                  offsets, AW before W and W before AW, AW, W and AR at one
                  edge, W1C swept across a hardware set
errors            short and long lines, early and missing ``tuser``, starts one
                  clock inside and exactly at the blanking limit, stripes under
                  4 x 4 and wider than 2,048, and stripes that lose the line
                  timing, each followed by exact stripes (below)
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

All 18 runs (nine in each simulator) pass on the RTL at commit 963f187. The
Verilator build takes about 18 s with four jobs, and the nine Verilator runs
take about 1 s together. The workload run gives the figures below (run
``b01``).

====================  ==========
Figure                Value
====================  ==========
``pixels_per_clock``  0.99659
``latency_cycles``    10,324
``passes``            3
====================  ==========

The ``phases`` run found one fault. An 8-pixel stripe after a wider stripe
lost its first line in the raw line buffer, because the last beat of the
line issued a read that took priority over the line's only write. The fault
was fixed in the raw window (commit b715ee3).

The errors run sends the malformed stripes below, each followed by stripes
that must leave exactly (data, ``tuser``, ``tlast`` and the latency of
every pixel), and checks that every output line of every stripe, the
malformed one included, is ``WIDTH`` pixels on consecutive clocks, and the
flags, BUSY and STRIPES after each.

=========================  ======================  ===========================================
Malformed stripe           Case, size              Expected of it
=========================  ======================  ===========================================
line 2 one pixel short     ``err_base``, 16 x 6    6 lines of 16, counted, ERR_LINE
line 1 one clock early     ``err_base``, 16 x 6    6 lines of 16, counted, ERR_LINE
line 5 not sent            ``err_base``, 16 x 6    nothing out (R - 2 - PASSES = 0), not
                                                   counted, BUSY until the next start, ERR_LINE
line 3 one clock early     ``b2b_0``, 24 x 6       6 lines of 24, counted, ERR_LINE
line 4 after 4 idle        ``reset_lost``, 16 x    10 lines of 16, counted, ERR_LINE
clocks                     10
line 4 after 3 idle        ``reset_lost``, 16 x    the first 4 lines (3 with four passes), not
clocks                     10                      counted, ERR_LINE
=========================  ======================  ===========================================

In the first three the next stripes come after 20,000 idle clocks and then
at the minimum blanking. On the input stage before commit 963f187, which
counted pixels, every one of these cases fails in both simulators and in
the benches of register revision 2 and of the four-pass derivative: the
stripe after a malformed one left 452 clocks after its first pixel instead
of 164, or was taken into the malformed one and lost, and STRIPES stayed
one or two short.

1.1 Register revision 2
-----------------------

The metal revision implements register revision 2 (*RMSC Remosaic
Engine: Interface*, section 3.3). Its testbench is the released one with
the patch ``eco/rev2/tb.patch``, which make applies to a copy under
``build/rev2``. The patch changes only the expected values that revision
2 changes, the ID read in every run and the two STATUS writes of the
registers run that carry WDATA[8] with lane 1 strobed, and adds the run
``revision2``, whose checks are listed below.

=======================  ================================================================
Check                    Contents
=======================  ================================================================
ID                       reads 0x524D0203, also after a write of WDATA[8] to ID
STRIPES kept             writes with WDATA[15:9], with WDATA[8] on lane 0 alone or on
                         no lane, W before AW with lane 1 low, and WDATA[8] to ID,
                         CONTROL and unmapped offsets leave a nonzero STRIPES alone
STRIPES cleared          lane 1 alone, all lanes, a byte offset, W before AW, with an
                         error flag set and with a stripe in flight
collision                16 steps move a clear across the edge that counts a stripe;
                         the clear at that edge must give STRIPES 1, twice
HEIGHT                   8,192, 16,384, 32,768, 65,535, 8,196, 16,389 and 32,774 are
                         rejected with ERR_SIZE and no output, each followed by a good
                         stripe; 8,191 lines are taken
=======================  ================================================================

With ``design_rev2.json`` all ten runs pass in both simulators, 20 of 20.
On the released RTL the patched testbench fails every run, each on the
ID, and the run ``revision2`` on all three changes. The sign-off's
bench, coverage and mutant checks of ``signoff/rmsc_metal.toml`` pass on
the copy, with the same three surviving mutants as the released RTL.

1.2 Four-pass derivative
------------------------

The four-pass derivative ``rmsc_p4`` is register revision 2 with four
refinement passes. Its testbench is the revision 2 testbench with
``p4/tb.patch``, and its vectors are made by the generator of
``p4/cases.patch`` from the model with ``PASSES`` set to 4
(``p4/model.patch``). ``make p4-sources`` applies the patches to a copy
under ``build/p4`` and writes the vectors to ``build/p4/tests/cases``, where
the testbench reads them. ``design_p4.json`` names the copy, and
``make p4-bench`` runs its ten runs in both simulators.

The testbench expects ID 0x524D0204 and takes the pass count from it, so
the latency of every pixel is checked against 2 T + 14 + 4 (T + 10). The
registers run covers CONTROL bits 7:4 and the four strengths with the reset
value 0x10101010. The bypass run bypasses each of the four passes alone
(``bypass_pass0`` to ``bypass_pass3``). In these four cases the passes have
the strengths 12, 20, 32 and 6, because with equal strengths bypassing any
one pass gives the same output, and a pass that took the bypass bit of
another pass from the rotated configuration would go unseen. The
back_to_back run holds seven stripes at the minimum blanking, and all four
strengths change from each stripe to the next. The case ``b2b_6`` is new,
and STRENGTH_0 of ``b2b_4`` is 24, which does not change that stripe's own
output because its pass 0 is bypassed. The other cases keep their released
settings, with a fourth strength where they set strengths.

The core's units enter and leave reset at the fourth ``clk`` edge after
``rst_n`` changes, one edge later than in the released design, because the
core reset passes one more register after the synchronizer. The resets run
checks this edge from both sides. The reset is asserted while the first
output line is half out, and the output is compared with the lost stripe up
to the edge at which the reset acts and must be idle from that edge on. A
stray pixel at the last edge of the reset must be ignored, without
ERR_START, and the next stripe starts at the first edge after the reset and
leaves with the latency of the formula. The same sequence is then run with
the shortest ``rst_n`` pulse of two ``clk`` cycles, with the lost stripe's
pixels running on to the last edge of the reset. The ``axil_rst_n``
sequence is that of the released testbench, with four strengths in the
values written and read after the reset.

The runs and their results on the RTL of ``p4/rtl.patch`` are listed below.

============  ============================================  =========  ===========
Run           Change for the derivative                     Verilator  Four-state
============  ============================================  =========  ===========
workload      four passes from ID, latency 12,390 clocks,   pass       pass
              0.996594 pixels a clock
resets        reset at the fourth edge, stray pixel at the  pass       pass
              last edge of reset, two-cycle pulse
registers     CONTROL bits 7:4, four strengths              pass       pass
errors        none                                          pass       pass
back_to_back  seven stripes, four strengths changed         pass       pass
              between every two
bypass        each of four passes alone, own strengths      pass       pass
phases        none                                          pass       pass
events        fourth strength in the case                   pass       pass
saturation    last pass bypassed is pass 3                  pass       pass
revision2     none                                          pass       pass
============  ============================================  =========  ===========

All 20 runs pass, and the workload's latency is within the limit of 12,391
clocks. Each new check was seen failing on a copy of the RTL with one fault.
Core units released one edge early fail the resets run on the broken output
line and on ERR_START from the stray pixel, and units and passes released
one edge late fail it on a pixel after the reset and on the lost next
stripe. Per-pass fields left unrotated, or rotated up instead of down, fail
the bypass and back_to_back runs, and pass markers without reset fail the
two-cycle pulse. The reset register beside each pass cannot be seen at the
ports. A copy whose passes take the core reset without it passes every
run, because the passes are idle when the reset ends and their outputs at
its start reach the output stage, which is reset at the same edge.

With ``signoff/rmsc_p4.toml`` the bench passes 14 of 14 items (run s25).
Coverage reaches 99.76% of lines and 99.69% of branches. The mutant check
catches 30 of 30 drawn over all modules and 17 of 20 in control logic. The
three survivors are the kinds that the released RTL left (section 3): the
white interpolation's virtual-line flag held at 0 (93), pass 1 loading its
assembly register on every cycle (96, released 91), and the clock gate of
pass 2 always open (98, of the kind of released mutant 10). The hardened pass, tested in place with seven of the runs,
passes its bench and catches 29 of 30 mutants and 14 of 20 in control
logic. Its seven survivors change only the reset values of ``out_sos``,
``out_eol`` and ``flush``, the virtual flag, the closing of the pass's
clock gate (two of them) and the reset of one marker stage, which a reset
of two cycles or more clears. The control draw is at its bar of 14.

The pass's mutants are drawn in pass 0 (``dut.g_pass[0].u_pass``). No
bench run was added for the seven survivors, because reading the RTL finds
no stream at the ports that could show them. This reasoning is listed
below; none of it is proved. For mutant 16 the draw does not say which of
the condition's three bits it moves. A scratch copy with pass 0 changed
and the seven runs passed with the valid bit or the last-line bit read at
stage 5, and failed six runs with the end-of-line bit read there. A
scratch copy that reads all three bits at stage 5 in every pass failed
nine of the ten runs of the derivative's bench.

========  ============================================  ==============================================
Mutant    Change                                        Why the ports do not show it
========  ============================================  ==============================================
94, 99    ``out_sos`` or ``out_eol`` resets to 1        every reader takes them with ``out_valid``,
                                                        which resets to 0
103       ``flush`` resets to 1                         the one cycle of flush after the reset moves
                                                        only the row and column counters, which the
                                                        next stripe's first pixel sets again
102       ``out_virtual`` held at 0                     the flag only tells the later passes which
                                                        lines are virtual, and no virtual line leaves
                                                        the last pass, so the output stage drops only
                                                        lines wrongly flagged, as mutant 0 shows
16        one bit of the gate's closing condition is    the condition then never holds at the end of a
          read two stages early                         stripe, so the gate stays open, as in 98
98        the clock gate never closes                   it changes only power
101       one marker stage keeps its value in reset     the stage before it is reset, and its zero
                                                        reaches this stage at the second cycle of
                                                        the reset, which lasts two cycles or more
========  ============================================  ==============================================

2. Model tests
==============

``tests/model/test_model.py`` checks the model against the review items.
It covers a flat patch and edges in both directions (R2), the two-pass fill
and the unknown centre (R3), the third pass at a corner and the pass bypass
(R7), the mirror rule (R13), the saturated residual (case S2) and the
stripe-edge classifier (case S4). Each test was seen to fail on a
deliberately broken copy of the model.

These tests are written for three passes. Run against the four-pass model
of ``p4/model.patch``, 9 of the 33 fail on three-entry settings and on the
third pass filling a corner, which with four passes any three passes do.

``tests/model/test_model_p4.py`` checks the four-pass model. Each session
applies ``p4/model.patch`` to a copy of ``model/`` in a temporary folder, as
``make p4-sources`` does, and imports that copy, so a patch that no longer
applies fails every test. Its 27 tests check the following.

- Four passes, settings with four bypass bits and four strengths by
  default, and three-entry settings refused.
- The register words: STRENGTH resets to 0x10101010, pass *n*'s bypass is
  CONTROL bit 4 + *n*, and strength *n* is byte *n* of STRENGTH (interface,
  section 7).
- Any three of the four passes fill every residual site at all 16 phases
  on two stripe sizes. At the corner that needs three passes, one bypassed
  pass of four still fills it, and any two bypassed passes leave it
  unknown, so the output falls back to white.
- With the bench's strengths 12, 20, 32 and 6, bypassing each pass alone
  gives four different outputs, and with equal strengths the same output.
  Each strength changes the output while its own pass runs, and leaves it
  unchanged when that pass is bypassed.
- With pass 3 bypassed, the derivative gives the released three-pass
  model's output with the first three strengths, at four phases and with a
  bypassed pass 0, and with pass 3 running it gives another output.
- A saturated residual stays within 4,095 and known over four passes, with
  none, pass 3, or passes 0 and 3 bypassed, and the block bypass ignores
  the pass settings.

All 27 pass. Each was seen failing on a broken copy, run from a scratch
folder with the project's model, patch and test file: a patch that leaves
``PASSES`` at 3 fails all 27; pass bypass bits at CONTROL bit 3 + *n* fail
the register test; each pass taking the strength of the pass before fails
5; a pass 3 that ignores its bypass bit fails 6; and a block that runs only
three passes fails 6.

3. Mutants
==========

The sign-off's mutant check (run ``b01``) drew 30 mutants over all modules
and 20 in control logic. One was proved equivalent by the check itself and
replaced by a further draw, so 51 were run. Of these, 47 were caught and
three survived. None of the three changes a value that
the specification or the interface description defines at the ports, so no
test written from them can catch it. Each survivor was therefore taken to
an equivalence proof of the mutated RTL against the frozen RTL at the
block's ports, with the proof runs of ``tools/mutants.mk``. The patches in
``tests/mutants`` make each mutant from the frozen RTL. The candidate is
the mutant synthesized with the flow's synthesis script, and the golden is
the reference of the frozen RTL.

Every whole-block run compares the two designs after a reset of both
ports, with the registers that have no reset powered up alike in both, and
with ``scan_en`` and ``test_mode`` held low. Each run has a budget of
900 s on four threads. The results are listed below.

======  ==============================  ==============================  ==================================
Number  Mutant                          State that differs              Result
======  ==============================  ==============================  ==================================
10      front clock-gate enable stuck   white and seed datapath while   undecided, no answer within
        at 1                            the gate would be closed, and   900 s (run ``m10``)
                                        the pass 0 line-buffer words
                                        written from it
91      pass 1 loads its write-word     assembly slots past the end of  undecided, no answer within
        assembly register on every      a line, and the pass 1 line-    900 s (run ``m91``)
        cycle                           buffer words written from them
93      white interpolation's virtual-  the virtual flag from the       reduced by proof to one invariant
        line flag held at 0             white interpolation to the      of the frozen RTL (run
                                        output stage                    ``m93_cut``), which holds for the
                                                                        first 200 clocks (``virtual_check
                                                                        bounded``); undecided beyond
======  ==============================  ==============================  ==================================

The three whole-block proofs were run again with a budget of 14,400 s at
one thread each, side by side, by ``make mutant-proofs MUTANT_PROOFS="m10
m91 m93" MUTANT_BUDGET=14400 THREADS=1`` on commit aa4481e. None decided.
Each proof ended without a result (exit 2), after 9,864 s for mutant 10,
9,761 s for mutant 91 and 9,913 s for mutant 93.

The three mutants stay survivors and stay undecided, and the limits of the
mutant check are met without them.

3.1 Mutant 10
-------------

The front gate clocks the datapath of the white interpolation and the
residual seed. It closes once the last real row of a stripe has left the
seed, 8 clocks after that row's last beat, so the three virtual rows behind
it pass with that datapath held. With the gate always open those rows
carry values computed from the raw window instead. Pass 0 writes them to
its line buffer. They are read back only into the virtual rows that the
passes consume, because the taps of the bottom row below the edge are
mirrored from the rows above it.

The registers and the macro write data do differ, so a proof that pairs
registers cannot hold, and a sequential proof has to follow the values
through the line buffers. The run (``m10``) found no relation between the
registers of the two designs within its budget, and a second run with
registers matched as in the flow's own proof (``m10_matching``) ended the
same way.

3.2 Mutant 91
-------------

Pass 1 collects its input in a five-slot assembly register, which is
written to the line buffer once a word is complete. After the last pixel
of a line the slot counter runs on to the end of the word, and the mutant
fills those slots with the input of idle cycles, where the frozen RTL keeps
older values. The slot that the idle cycles between lines overwrite is
written again by the next line's first pixel, but the slots past the end of
a line reach the line buffer. They are read back only in the clocks after
each line's flush beat, and the window is refilled at the start of the next
line, so no beat uses them.

The line-buffer contents differ here too, so the proof has to be sequential
through the macros. The run (``m91``) found no relation between the
registers of the two designs within its budget.

3.3 Mutant 93
-------------

The input stage issues ``2 + PASSES`` virtual lines. The raw window uses
two of them as look-ahead and marks the other three virtual. Each pass
takes one as the look-ahead for its bottom row, which it outputs as a real
row, because it finds the bottom edge from the last-line flag. No virtual
beat therefore reaches the output stage, and its test that drops virtual
lines never acts.

The whole-block run (``m93``) gave no answer within its budget. The
property check leaves the register file, the macros' read data and the clock
gates free in every clock, and takes every input sequence. The proof was
split into the steps below.

=====================================  ===========================================  ==========================
Step                                   Claim                                        Result
=====================================  ===========================================  ==========================
``virtual_check``, mutant RTL          the mutant never presents a valid beat       proved, 7 s
                                       marked virtual to its output stage
``m93_cut``                            with the output stage's virtual test         equivalent, 59 s
                                       removed in both designs, the mutant equals
                                       the frozen RTL
``virtual_check``, frozen RTL          the frozen RTL never presents a valid beat   no answer within 1,800 s
                                       marked virtual to its output stage
``virtual_check``, frozen RTL,         the same for the first 200 clocks after      holds, 845 s
bounded                                reset
=====================================  ===========================================  ==========================

The first two steps show that the mutant differs from the frozen RTL only
if the frozen output stage receives a valid virtual beat. A bound of 200
clocks takes the smallest stripe (4 x 4) to its end through all three
passes. A copy of
the RTL that issues one extra virtual line fails the bounded check at clock
156, when its surplus virtual line leaves pass 2. The third step was not
proved, so the mutant is recorded as undecided.

Where the property holds, as in every bench run and within the bound, the
virtual flag downstream of the raw window reaches no output. The logic
listed below is then redundant.

================================  ==========  ===========================================
Unit                              Registers   Logic
================================  ==========  ===========================================
raw window                        1           ``out_virtual``
white interpolation               4           ``virtual_line``
residual seed                     2           ``virtual_1``, ``out_virtual``
each pass (3)                     10          ``flush_virtual``, bit 0 of ``marker[1:8]``,
                                              ``out_virtual``, and the virtual term of
                                              the first marker stage
output stage                      0           the term ``!in_virtual`` of ``pixel``
================================  ==========  ===========================================

These 37 registers and their gates are kept, because the RTL is frozen.

4. Own checks
=============

The targets that the sign-off does not measure are checked by short scripts
in ``scripts/``. Each prints one line per figure with its key, figure, limit
and result, and ``make own-checks`` collects these lines in a report in the
layout's build folder. A script that cannot read its input or run its
simulation reports FAIL.

The scan-shift check runs the routed netlist in the four-state simulator
with ``scan_en`` and ``test_mode`` high and both clocks at the 100 MHz shift
rate. Every ``scan_in`` pin gets its own pattern of 64 alternating bits and
then pseudo-random bits, 2,028 cycles in all, which is twice the longest
chain plus 64. The output of each chain must follow its own input after the
chain length of the chain report, inverted once for every flop and inverter
on the chain, because the scan flop has only ``QN``.

The reset check starts every register and macro output from X, holds both
reset pins low for 16 ``clk`` cycles with the clocks running and the other
inputs idle, and then samples the control outputs in the middle of each of
256 ``clk`` cycles, from the fifth cycle after the release on. The outputs
are ``m_axis_tvalid``, ``tuser``, ``tlast`` and ``tdata``, and the
AXI4-Lite ``awready``, ``wready``, ``bvalid``, ``bresp``, ``arready``,
``rvalid`` and ``rresp``.

The SLVT share counts logic cells, that is every placed cell but fill, decap
and tap cells and macros, which is the sign-off's ``placed_cells``. The
flow's own stage reports count only cells of the LEF class CORE, which
leaves out the tie cells, so their cell count is lower by 45 and their share
differs in the second decimal. Utilization is the area of cells, taps and
macros over the bounding box of the placement rows. It is bounded at 70%,
above which this floorplan is not expected to route. The clock spread takes
every register and macro clock pin of the clock report at the slow corner,
and judges the spread of each clock and the largest arrival difference
between a ``clk`` sink and an ``axil_clk`` sink against 60 ps. The M7 check
takes every third M7 track from the first, as the DEF defines the tracks,
and looks for any wire, patch or via of a routed net that overlaps one. The
three view checks (``views_lef``, ``views_sdc`` and ``views_liberty``) are
described in the integration notes, section 8.4.

The reserved track count in brackets is the derivative's. The checks were
run on the layouts of run r04, which were built from the files of commit
e60d640: the base, the 1.0 GHz revision (``make eco``), the 1.1 GHz grade
(``make grade``), the compact derivative (``make compact``) and the spare
revision (``make spare``). The metal revision was built by run m04 at
commit 83cf4a2, with the check scripts of commit 44db755, which the
other five revisions' views and SDC checks used as well (run h01). The
results of the base, the two faster revisions and the derivative are
listed below.

========================================  ========================  ===========================  ===========================  ===========================  ===========================  =======
Check                                     Key                       Base, run r04                1.0 GHz, run r04             1.1 GHz, run r04             Compact, run r04             Limit
========================================  ========================  ===========================  ===========================  ===========================  ===========================  =======
scan shift, 16 chains, 14,928 flops       scan_shift                0 chains failing             0 chains failing             0 chains failing             0 chains failing             0
reset, RTL                                reset_unknowns_rtl        0 unknown samples            0 unknown samples            0 unknown samples            0 unknown samples            0
reset, synthesized netlist                reset_unknowns_1_synth    0 unknown samples            0 unknown samples            0 unknown samples            0 unknown samples            0
reset, routed netlist                     reset_unknowns_6_final    0 unknown samples            0 unknown samples            0 unknown samples            0 unknown samples            0
SLVT share, routed logic cells            slvt_share                19.34% (18,532 of 95,812)    19.22% (18,532 of 96,421)    20.32% (19,590 of 96,421)    14.38% (14,137 of 98,330)    28%
utilization, detailed placement           utilization_4_place       51.08%                       51.08%                       51.08%                       68.27%                       70%
utilization, routed                       utilization_6_final       51.54%                       51.58%                       51.59%                       68.98%                       70%
clock spread, slow corner                 clock_spread              41.2 ps                      41.2 ps                      41.3 ps                      38.6 ps                      60 ps
reserved M7 tracks, 1,992 (1,724)         m7_free                   0 of 37,143 M7 shapes        0 of 37,143 M7 shapes        0 of 37,910 M7 shapes        0 of 39,115 M7 shapes        0
LEF, reserved tracks open                 lef_m7_open               0 obstructions on a track    0 obstructions on a track    0 obstructions on a track    0 obstructions on a track    0
LEF, block M7 covered                     lef_m7_covered            0 shapes uncovered           0 shapes uncovered           0 shapes uncovered           0 shapes uncovered           0
LEF, pins on edge and layer               lef_pins                  0 of 174 misplaced           0 of 174 misplaced           0 of 174 misplaced           0 of 174 misplaced           0
SDC read, 6 files                         sdc_read_*                0 messages                   0 messages                   0 messages                   0 messages                   0
SDC against the project's SDC             sdc_slack_*               0.00 ps worst gap            0.00 ps worst gap            0.00 ps worst gap            0.00 ps worst gap            1.0 ps
Liberty arcs, 3 corners                   liberty_*                 0.33 ps worst gap            0.32 ps worst gap            0.33 ps worst gap            0.32 ps worst gap            0.5 ps
Liberty setup and late arcs               liberty_late_*            0.81 ps worst gap            0.81 ps worst gap            0.81 ps worst gap            0.93 ps worst gap            1.5 ps
========================================  ========================  ===========================  ===========================  ===========================  ===========================  =======

The spare and metal revisions give the results below. Their scan-shift
check leaves out the 54 spare flops, whose outputs are all open.

========================================  ========================  ===========================  ===========================  =======
Check                                     Key                       Spare, run r04               Metal, run m04               Limit
========================================  ========================  ===========================  ===========================  =======
scan shift, 16 chains, 14,928 flops       scan_shift                0 chains failing             0 chains failing             0
reset, RTL                                reset_unknowns_rtl        0 unknown samples            0 unknown samples            0
reset, synthesized netlist                reset_unknowns_1_synth    0 unknown samples            0 unknown samples            0
reset, routed netlist                     reset_unknowns_6_final    0 unknown samples            0 unknown samples            0
SLVT share, routed logic cells            slvt_share                19.02% (18,532 of 97,447)    19.02% (18,532 of 97,447)    28%
utilization, detailed placement           utilization_4_place       51.08%                       51.08%                       70%
utilization, routed                       utilization_6_final       51.67%                       51.67%                       70%
clock spread, slow corner                 clock_spread              41.2 ps                      41.2 ps                      60 ps
reserved M7 tracks, 1,992                 m7_free                   0 of 37,143 M7 shapes        0 of 37,143 M7 shapes        0
LEF, reserved tracks open                 lef_m7_open               0 obstructions on a track    0 obstructions on a track    0
LEF, block M7 covered                     lef_m7_covered            0 shapes uncovered           0 shapes uncovered           0
LEF, pins on edge and layer               lef_pins                  0 of 174 misplaced           0 of 174 misplaced           0
SDC read, 6 files                         sdc_read_*                0 messages                   0 messages                   0
SDC against the project's SDC             sdc_slack_*               0.00 ps worst gap            0.00 ps worst gap            1.0 ps
Liberty arcs, 3 corners                   liberty_*                 0.33 ps worst gap            0.32 ps worst gap            0.5 ps
Liberty setup and late arcs               liberty_late_*            0.81 ps worst gap            0.81 ps worst gap            1.5 ps
========================================  ========================  ===========================  ===========================  =======

Every check passes on all six revisions (183 of 183). The hand-off SDC
figures are those of run h01, in which the hand-off SDC of each revision
was written again by the sign-off's timer, one mode and corner a session,
at commit 44db755; the other figures are those of runs r04 and m03, and
the views' Liberty figures did not change in run h01. Written before by
the router's timer, the functional SDC at TT of the 1.0 GHz, spare and
metal revisions read setup 1.05 ps below the project's constraints, and
the check failed: the constraints count port budgets from the register
nearest each clock's mean arrival, and the two timers chose different
registers. Each file now reads the slack of the project's constraints to
0.00 ps.

The derivative also passed the pin order check (``pin_order_check.py``),
which finds every one of its 174 signal pins on the edge and in the order
of its pin order table (``compact/pin_order.txt``). The check runs only for
a layout with a pin order table of its own to keep. The detailed placement
is the base's in every revision, because each revision is made from the
routed base. In the base and in the 1.0 GHz, spare and metal revisions the
``clk`` spread is 36.6 ps over the registers and macros, the ``axil_clk``
spread 1.6 ps, and the largest difference between a ``clk`` and an
``axil_clk`` sink 41.2 ps, which is the figure in the tables. The grade's
largest difference is 41.3 ps. In the derivative the ``clk`` spread is
38.6 ps over its registers and macros, the ``axil_clk`` spread 1.2 ps, and
the largest difference between a ``clk`` and an ``axil_clk`` sink 36.1 ps.

The 1.0 GHz round added 609 cells, all LVT, so the SLVT count stayed at
18,532 while the share fell. The grade's round made 1,190 cells SLVT and
132 LVT, which raised the count to 19,590. The spare revision adds 1,026
LVT cells to the 1.0 GHz revision, and the metal revision keeps every cell
of the spare revision. The whole set takes about 7 to 14 minutes on one
layout, most of it in the twelve timer sessions of ``views_sdc`` and in
``views_liberty``.

``tests/checks/test_own_checks.py`` and ``tests/checks/test_views.py`` show
every script failing on a small bad input: a cut chain, two flops exchanged
between chains, a register file whose ``rvalid`` register lost its reset, a
netlist with 29% SLVT cells, a core at 80%, a tree with 75.7 ps of spread,
an incomplete clock report, a wire and a via on a reserved M7 track, a
closed reserved track, uncovered block metal and a pin on the wrong edge
or layer in a LEF, a misspelled port in an SDC, an edited table or a
missing arc in a Liberty view, and two pins swapped on an edge, a pin moved
to another edge or a missing pin against the pin order table
(``tests/checks/test_pin_order_check.py``). ``tests/checks/test_metal_wiring.py``
shows the metal change's connectivity check failing on an open net and on
a wire left on a pin that moved to another net, and its pruning failing
on a window over a net that the change does not touch.

The scan-shift check cannot detect two flops that changed places within
one chain, because the chain report gives only the first and last flop of
each chain.

4.1 Four-pass derivative
------------------------

The sign-off judges each level of the four-pass derivative alone, and the
top by the pass's timing views. ``make p4-own-checks`` runs the scripts of
``p4/`` for what that leaves out, listed below.

=====================  ===============================================================
Check                  Contents
=====================  ===============================================================
flat timing            the top's and the pass's netlists and SPEF assembled, both
                       modes at SS and FF in OpenSTA, worst setup and hold slack
pass views             the top timed with the pass's views against flat timing, on
                       the paths through every stream and scan pin of each pass, the
                       views at most 5 ps more optimistic; the flat session for this
                       takes the port delays' reference registers that the session
                       with the views took
pass budgets           latest and earliest flat arrival at each pass input after the
                       mean clock arrival at its registers, within 200 ps and 0 ps,
                       and the time behind each pass output within 800 ps
IR sum                 the top's drop at every pass pin, from the top's sign-off run,
                       within 0.25%, and with the pass's own drop within 2.5%
reserved tracks        no wire, patch or via of either level on a reserved M7 track
                       of the assembled layout, and each pass's tracks on the top's
levels                 utilization of the top's core, SLVT share and chain lengths
                       over both levels
scan shift, reset      the checks of section 4 on netlists in which the pass's
                       netlist stands in place of each pass
=====================  ===============================================================

The own checks of run d05 on the four-pass layouts of run r04 give the
results below. Each timing figure is the worst over both modes at SS and
FF.

=================================  ==========================  ==============================  =======
Check                              Key                         Run d05                         Limit
=================================  ==========================  ==============================  =======
flat netlists                      flat_netlists               2 written                       2
flat timing, setup                 flat_setup_*                48.4 ps worst slack             0
flat timing, hold                  flat_hold_*                 10.1 ps worst slack             0
pass views                         pass_view_*                 0.2 ps optimistic               5 ps
pass inputs, latest arrival        pass_input_late_*           173.1 ps                        200 ps
pass inputs, earliest arrival      pass_input_early_*          19.2 ps                         0
pass outputs, time behind          pass_output_need_*          677.8 ps                        800 ps
IR, top at the pass pins           ir_top_at_passes            0.001%                          0.25%
IR, top and pass                   ir_sum                      1.623%                          2.5%
pass tracks on the top's grid      m7_assembled_grid           0 off the grid                  0
reserved M7 tracks, 2,244          m7_assembled                0 of 41,922 M7 shapes           0
utilization, both levels           levels_utilization          52.72%                          70%
SLVT share, both levels            levels_slvt_share           17.43% (23,489 of 134,785)      28%
chain lengths, 1,209 to 1,213      levels_scan_chains          0.33% spread                    2%
scan shift, 19,358 flops           scan_shift                  0 chains failing                0
reset, RTL and both netlists       reset_unknowns_*            0 unknown samples               0
=================================  ==========================  ==============================  =======

All 30 checks pass. The top's constraints count its port delays from the
register nearest each clock's mean arrival. In flat timing that mean
takes the passes' registers in as well, and the register it gave
(``g_pass[3]``, ``residual_b[15]``) is clocked 11.0 ps before the one that
the session with the views takes (``u_window``, ``window_body[4][0][1]``)
at FF. Compared under each session's own reference, as in run d04, the
paths from the top's ``scan_in`` ports through pass 0 read 7.0 to 10.9 ps
more hold slack with the views, which failed the check. Under the same
reference registers the views lie within 0.2 ps of flat timing on every
stream and scan pin. Flat timing under its own reference still meets hold
there with 42.4 ps at FF, and that session judges the flat slack checks.

``tests/checks/test_p4_checks.py`` shows each of these scripts but the
timing one failing on a small bad input (a pass off the track grid, a wire
on a reserved track, an IR drop over either share, pins of no pass, a
connection of another width, SLVT over the cap, a flop off the chains),
and the abstract check failing on signal wiring on M9 and on a supply
without an M9 strap. The timing check was seen failing on the layouts of
runs d03 and d05 with the pass's slow view given as its fast one, in d05
with views 125.1 ps more optimistic than flat timing at FF.

5. Sign-off
===========

The released block is one flat level, so the sign-off's timing is the
flat timing of the whole block and no separate flat-timing script applies.
The four-pass derivative's flat timing is the own check of section 4.1. Gate-level
simulation of the synthesized and routed netlists from random and all-ones
starts, coverage, equivalence and the layout checks are run by the sign-off
command. They are recorded with its runs in ``runs/``, which on the
repaired RTL are ``s22`` for the base, ``s23`` for the 1.0 GHz revision,
``s24`` and ``s25`` for the four-pass pass and top, ``s26`` for the compact
derivative, ``s27`` for the 1.1 GHz grade, ``s28`` for the spare and
``s29`` for the metal revision.

.. ===========================================================================
.. design_review.rst: review findings, fixes and the tests that cover them
.. ===========================================================================

=====================================
RMSC Remosaic Engine: Design Review
=====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again after a second reading of the plan.
Each finding below is a failing case worked through the plan. Rows A1 to A5
and B4 are findings on the implementation after the base was signed off, and
rows G1 to G6 findings of the 1.1 GHz grade, rows C1 to C11 findings of
the compact derivative, rows M1 to M5 findings of the plan for the
spare and metal revisions, and rows H1 to H8 findings of the plan for the
four-pass derivative, worked the same way. Rows D1 to D7 are findings on
the four-pass derivative's implementation. The table
gives each finding's severity, the fix taken or the reason for none, and the
test or run that covers it. The figures of a failing case are those of the
layout on which it was found. Every level was laid out again on the
repaired input stage (run r04), and the runs that cover the findings were
made again on those layouts (runs s22 to s29 and d04); rows C8 and C9 give
the new figures, since their cases changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - With ``axil_clk`` given as 2.0833 ns against 1.0417 ns, the edges
       drift apart and every crossing gets 0.1 ps of setup.
     - high
     - Both clocks are created from one period variable, ``axil_clk`` at
       exactly twice ``clk``, and listed as related clocks.
     - sign-off ``sdc`` and ``constrained`` checks (run s02, and the early
       run in CI), and the register-file to shadow paths timed at one
       ``clk`` period in the ``slack`` check
   * - R2
     - A second derivative of the centre colour needs samples 4 pixels away,
       outside the 5 x 5 window. On a flat patch (W 1,400, R 800) it gave
       W 1,600.
     - high
     - The classifiers are formed from W differences, the same-colour pair
       at distance 2 and W second differences, and W is the directional mean
       of the white neighbours (specification, section 4.3).
     - model tests ``test_flat_patch`` and the edge tests, and every bench
       run, which compares every pixel with the model
   * - R3
     - At a white site in pass 1 the centre residual is unknown, so the
       gradient is about 4,100, every weight rounds to zero and the residual
       is never filled.
     - high
     - An unknown centre takes its gradient from white alone, and the weight
       table gives a known neighbour at least 1.
     - model tests of the two-pass fill and of the unknown centre, and
       bench runs ``workload`` and ``phases``
   * - R4
     - Settings captured at the start of a stripe reach the tail of the
       previous stripe still in the passes.
     - high
     - A start-of-stripe tag travels with the data and each unit loads its
       shadow when the tag arrives, and the passes keep their own
       counters.
     - bench run ``back_to_back``
   * - R5
     - Virtual lines after a stripe collide with a next stripe that starts
       too soon.
     - medium
     - A vertical blanking of at least ``6 T + 8`` idle clocks is required,
       an early start is flagged (ERR_BLANK) and the stripe rejected, and
       throughput is stated within a stripe.
     - bench run ``errors`` (start one clock inside and exactly at the
       limit), and ``FIGURE pixels_per_clock`` of run ``workload``
   * - R6
     - Clock gates closed in reset and before the first ``tuser`` leave the
       output valid unknown after reset.
     - high
     - Only datapath registers are gated, control and port registers run on
       the free clock, and every enable is forced on during reset.
     - bench runs in the four-state simulator, the project's four-state
       reset simulation of the RTL and both netlists, and sign-off gatesim
       from random and all-ones starts (run s02)
   * - R7
     - Corners at some phases, a bypassed pass or a stripe under 4 pixels
       leave residuals unknown.
     - high
     - The minimum stripe is 4 x 4, a smaller one is rejected with
       ERR_SIZE, and an unknown residual is taken as 0 at the output.
     - bench runs ``phases`` and ``bypass``, and the model test of the third
       pass at a corner
   * - R8
     - One-cycle events cross the 2:1 boundary unseen or twice.
     - high
     - The shadows are in the ``clk`` domain, events are held for two
       ``clk`` cycles, a hardware set wins over write-1-to-clear, and
       ``axil_rst_n`` alone leaves the shadows unchanged.
     - bench runs ``events`` and ``resets``
   * - R9
     - Nothing bounds the SLVT share or the ECO's touched share.
     - medium
     - A project script measures the SLVT share at both revisions, and the
       ECO configuration bounds the touched share.
     - own check ``slvt_share`` in ``make signoff`` (17.68% of the base's
       logic cells, run s04, and 17.65% of the revision's, run s05), and
       the ECO's goal ``touched_share`` (0.16%, run s05)
   * - R10
     - IR drop judged at the typical corner reads about 2.6% at SS.
     - medium
     - The locked limits set the power corner to SS.
     - sign-off ``ir`` check at SS, 2.11% (run s02)
   * - R11
     - A base repaired to zero slack at 960 MHz leaves the ECO no headroom.
     - high
     - Stages hold about 820 ps of LVT logic at SS, setup is repaired to a
       margin, and the failing endpoints at 1.000 ns are recorded.
     - routed base repaired to the routing stage's setup margin of 45 ps,
       with 0 endpoints
       failing at 1.000 ns in the flow's timing (run r03) and in the
       sign-off's, where setup is +54.6 ps at SS (run e00)
   * - R12
     - The cell ceiling of 100,000 is twice the estimate.
     - none
     - Not changed, because the ceiling is twice the estimate on purpose.
       The size is held by the count at first synthesis and the choice of
       ``PASSES``.
     - synthesis count (specification, section 12)
   * - R13
     - Unmirrored top and left edges read stale macro words.
     - low
     - All four edges are mirrored and mirrored taps never select a macro
       line outside the stripe.
     - bench run ``phases``, which caught a stale line at the top edge
       after a wider stripe (fixed), and sign-off gatesim from random memory
       contents (run s02)
   * - S1
     - A register write early in a stripe reaches units downstream before
       the stripe's tag, so one stripe leaves with mixed settings.
     - high
     - Settings are read from the register file once, when the input stage
       accepts the stripe, and every later unit loads from the shadow of
       the unit before it.
     - bench run ``back_to_back`` (writes of CONTROL and STRENGTH in
       flight)
   * - S2
     - Reciprocal rounding turns a saturated residual of -4,095 into -4,101,
       which wraps to +4,091 or saturates to the unknown code.
     - high
     - Every computed residual is clamped to -4,095 to +4,095, and only an
       all-zero weight sum gives the unknown code.
     - model test and bench run ``saturation``
   * - S3
     - An asynchronous reset assertion reaches ordinary D inputs at any time
       and can corrupt the domain that is still running.
     - high
     - Both assertion and release pass through two plain flip-flops with no
       asynchronous clear, and a minimum pulse of two clocks is
       specified.
     - bench run ``resets``
   * - S4
     - A mirrored colour tap at columns 1 and ``WIDTH - 2`` (rows 1 and
       ``HEIGHT - 2``) compares two colours, so the classifier picks the
       wrong direction along stripe edges.
     - medium
     - Both colour terms are taken as 0 at those columns and rows.
     - model tests and bench run ``saturation`` (edge cases)
   * - A1
     - The outline is a target of the specification (1.4:1 at a starting
       utilization of 50%) but no check held it after RTL freeze.
     - medium
     - The locked limits now hold it as a goal of at most 105,000 um2 of
       die area.
     - sign-off ``goals`` check, 104,878 um2 (runs s04 and s05)
   * - A2
     - The whole sign-off from a clean checkout (run s03) never judged the
       record, so a drift of the main figures would have passed unseen.
     - medium
     - The base was signed off again with ``--record`` on a layout rebuilt
       from the committed files, and each later whole run judges the
       record.
     - run s04 (record written, figures equal to s02), and the record
       check of the release run
   * - A3
     - CI ran no coverage check after RTL freeze, although the requirements
       ask for one from then on.
     - medium
     - The coverage check joins the source-only sign-off checks of
       ``make ci``.
     - CI, coverage check (92 s in run s04)
   * - A4
     - Mutants 10, 91 and 93 survive and were called equivalent by reading
       alone.
     - medium
     - No test from the specification can catch them, because none changes
       a value defined at the ports, so each was taken to an equivalence
       proof against the frozen RTL. All three stay undecided. Mutants 10
       and 91 change line-buffer contents that a register-matching proof
       cannot follow, and 93 was reduced to one property of the frozen RTL
       that holds for 200 clocks but was not proved. The RTL is not
       changed.
     - ``make mutant-proofs`` and ``make virtual-check`` (verification,
       section 3)
   * - A5
     - Run r03, whose port buffers cleared the electrical check, decided
       the sign-off but had no record.
     - low
     - The run record *Run r03: Port Buffers, Routed at 960 MHz* gives its
       stages and figures.
     - run r03
   * - B4
     - Round 1 of the 1.0 GHz revision could change cells that no failing
       path, limit or report calls for.
     - medium
     - The base was first judged by the sign-off's timing at 1.0 GHz, which
       failed no endpoint (run e00). Round 1 changes only the hold of the
       clock crossings, whose 5.2 ps at FF bounded the arrival difference
       that chip integration may leave between ``clk`` and ``axil_clk``.
     - runs e00 and e01, and the frozen check of run s05 (151 cells added,
       none resized, removed or moved)
   * - G1
     - At 909 ps the routed 1.0 GHz revision misses setup at SS on 35
       endpoints by up to 36.4 ps in the sign-off's timing. 22 of them are
       the reciprocal-to-product multiply of the normalizing path, 2 end
       at the weight sum, and 11 lie in the strength, weighted-residual and
       distance stages of the weights.
     - high
     - Grade round 1 resizes, swaps Vt and swaps like pins on the failing
       paths, with the clock tree and every other cell kept. It resized 201
       cells, 18 of which legalization also moved.
     - runs g00 and g01, and the slack check of run s08
   * - G2
     - The flow's timing reads the same layout about 11 ps slower than the
       sign-off (-47.1 against -36.4 ps at SS, 120 against 35 failing
       endpoints), so a round aimed at the sign-off's figures from the
       flow's cannot be judged in the flow alone.
     - low
     - The round aims at +5 ps in the flow's timing, and each round is
       judged by the sign-off's timing before the next is written.
     - runs g00, g01 and s08
   * - G3
     - The repair's hold step pads every endpoint that meets hold within
       its own allowance for coupling. In a first try of round 1 it added
       110 delay cells at the pass-buffer write inputs, where no hold check
       failed, and so touched cells that no report called for.
     - medium
     - Hold is repaired only where it fails (a hold margin of -0.1 ps), and
       the grade adds no cell.
     - frozen check of run s08 (151 cells added, all by the 1.0 GHz round)
   * - G4
     - At 909 ps the setup of the paths from ``axil_clk`` to ``clk`` falls
       to +46.2 ps at SS, below the 59.6 ps hold bound of the other
       direction, so ``axil_clk`` may now arrive at most 46.2 ps after
       ``clk`` at the pins.
     - medium
     - No layout change, since the window still exceeds the 30 ps setup
       uncertainty. The integration notes give the grade's window.
     - ``make crossing-slacks`` on the grade's views (integration notes,
       section 1.1)
   * - G5
     - Mutants 10, 91 and 93 were undecided after proofs of 900 s, so
       whether any of them changes the block's function stayed open.
     - medium
     - Each proof was run again with a budget of 14,400 s at one thread.
       None decided: each search ended with no answer after about 9,800 s.
       The three stay listed as undecided survivors, and the RTL is not
       changed.
     - ``make mutant-proofs`` with ``MUTANT_BUDGET=14400`` (verification,
       section 3)
   * - G6
     - Round 1 of the 1.0 GHz revision set every locked cell back to
       placed after legalization, and the taps, fixed in the base, were
       among them. The grade's round could then move a tap, and moved one
       by 0.216 um.
     - low
     - The released rounds are left as they are. The tap still meets the
       tap rule (placement check of run s08, own tap check of run g01). A
       later round should lock cells by master and keep the taps fixed.
     - frozen and placement checks of run s08
   * - C1
     - At 67% the core of the derivative comes to 326.592 x 233.280 um, and
       the next height step of 2.16 um would give a die of 80,064 um2, over
       the slot. The placed cells then fill 68.9% of the core, against the
       70% that the project's utilization check allows.
     - medium
     - The largest core that fits the slot is taken, and 67% lands on it
       (specification, section 14.1). No cell may be added to the layout
       without a new look at the routing room.
     - goals check of run s10 (die 78,625 um2) and the utilization own
       check of run c01
   * - C2
     - The base's channel widths would leave 8.65 um at the ends of the
       macro rows, where no logic goes once the pixel pins stand in the
       band, while the pass channels carry the macros' buses on M5.
     - medium
     - The width goes to the channels (15.14 um for the raw lines, 22.10 to
       22.15 um for the passes). The first pattern routes still overflowed
       35,585 tracks, mostly M5 in the channels, and the router's extra
       iterations cleared them.
     - global route of run c01 (no overflow), routing check of run s10
   * - C3
     - On the west and east edges the macro rows cover all but the band,
       so the released pixel pin positions fall beside the macros.
     - medium
     - Each pin keeps its edge and released order (``compact/pin_order.txt``),
       and the 15 pixel pins of each edge stand in the middle of the band,
       0.96 um apart.
     - pin order own check of run c01 and the ``lef_pins`` view check
   * - C4
     - With cells packed about 1.6 times as densely in the band and the rows
       fed from M9 alone, the base's strap pitch could take the static drop
       over 2.5%.
     - medium
     - The base's IR map puts its worst drop beside the macros (13.31 mV)
       and not in the band (3.79 mV), so the pitch was kept. The first
       routed layout gives 1.69% on ``VDD`` and 1.79% on ``VSS``, with the
       band at 4.08 mV.
     - ir check of run s10, split by ``scripts/ir_map.py``
   * - C5
     - Review row G6 found taps set back to placed by an ECO round, so a
       later change could move them.
     - low
     - The derivative's floorplan fixes its 7,038 tap and end cap cells and
       its macros in the database.
     - placement check of run s10
   * - C6
     - The congestion maps of an attempt come from the open tool's global
       route of the DEF, which derates M5 more than the router does (1.76
       against 2.32 million tracks), so a map can show a channel fuller than
       the router finds it.
     - low
     - The attempt is judged on the router's own overflow and layer usage,
       and the maps show where the load lies.
     - run c01
   * - C7
     - Release 1.1 named commit 514461b, while its clean-checkout run was
       made on commit cf9981c, whose grade scripts differ in comments and
       report precision.
     - low
     - Release 1.2 is the commit on which its clean-checkout run of
       ``make signoff`` was made, and the later commits change only the
       documents and run records.
     - release description (RMSC Remosaic Engine: Release), release 1.2:
       run s11 on commit a1ba3f2, the release commit
   * - C8
     - The derivative had no round on its clock crossings like run e01, so
       ``clk`` may arrive at most 13.3 ps after ``axil_clk`` at the pins,
       against 65.7 ps for the 1.0 GHz revision, and ``axil_clk`` at most
       43.4 ps after ``clk``, against 55.0 ps (layouts of run r04).
     - medium
     - Open. The window is given in the integration notes for the chip's
       clock trees. A crossing round as in run e01, on the derivative's
       routed database, would widen it and needs its own sign-off.
     - hold of run s26 and ``make crossing-slacks`` on the derivative's
       views (integration notes, section 1.1)
   * - C9
     - The derivative's ``clk`` tree started at a root buffer at the south
       edge of the band, about 97 um of wire from the pin, so the ``clk``
       pin presented 11.2 fF at SS against 4.0 fF in the released
       revisions (run c01). On the layouts of run r04 the derivative's pin
       presents 4.0 fF and the released revisions' 12.8 fF.
     - low
     - The load is given in the integration notes. The tree meets its
       spread and insertion targets (34.7 ps spread at SS after the tree
       was built, 244.0 ps mean insertion in run s10).
     - clocks check of run s10, clock spread own check of run c01
   * - C10
     - Scan is stitched by the derivative's own placement, so chains 13
       and 14 change clocks against the base: chain 13 is on ``clk`` and
       chain 14 holds the 200 flops of ``axil_clk``.
     - low
     - The integration notes give the derivative's chain table. The scan
       shift own check runs all 16 chains of its netlist.
     - scan shift own check of run c01 (integration notes, section 5)
   * - C11
     - A whole sign-off peaks at about 25 GB. The first clean-checkout run
       of the four revisions signed them off two at a time, and two side by
       side exceeded the machine's 47 GB: both were killed and the run gave
       no verdict for them.
     - medium
     - ``make signoff`` runs the four sign-offs one after another, with the
       own checks of all four beside them. The release run took 188
       minutes, against 181 for three revisions in release 1.1.
     - run s11 on commit a1ba3f2
   * - M1
     - Register revision 2 written into the RTL and testbench in place, by
       ``ifdef`` or edits, would make ``make signoff`` synthesize the four
       released revisions from changed text, so that their checksums and
       sign-offs no longer stand.
     - high
     - The RTL, testbench and model changes are patches in ``eco/rev2``
       that make applies to a copy under ``build/rev2``, named by
       ``design_rev2.json``. ``make signoff`` compares the released
       revisions' 225 input files and routed DEFs with release 1.2.
     - ``signoff lock`` in every run; the input and DEF comparison of
       ``make signoff``, seen to fail once on a changed RTL file
   * - M2
     - Six whole sign-offs one after another and the builds would take
       about 5.5 hours, past the six in which a release run must land.
     - high
     - ``make signoff`` rebuilds all six layouts, compares the released
       inputs and DEFs, runs the own checks of all six and signs off the
       spare and metal revisions whole. ``make signoff-all`` signs off all
       six, for a change that touches the released inputs.
     - Run s15, the release run of release 1.3 on a clean clone of
       commit ad43278: 153 minutes in all, of which 42 for the six
       layouts and views, 46 and 44 for the two sign-offs (SIGNOFF PASS
       with 30 checks each, record check passing), and 21 waiting for the
       own checks (183 of 183). Run s14 on commit 8e08ade took 167 minutes
       and failed only the metal revision's record check.
   * - M3
     - Every bench run reads ID and expects revision 0x01, and the
       registers run writes STATUS with lane 1 strobed and expects STRIPES
       unchanged, so every run fails on the changed RTL and the mutant
       check cannot start.
     - high
     - The testbench patch changes exactly those expected values for
       revision 2, and adds the run ``revision2`` with the three changes
       and the collision of a clear with a counted stripe (interface,
       section 5).
     - all 20 runs of ``design_rev2.json`` passing in both simulators, and
       the source-only checks of ``signoff/rmsc_metal.toml``; the patched
       bench failing every run on the released RTL
   * - M4
     - Routing the patch or the spares' ties on the routed database moves
       neighbours and clock trunks, so held masks change and the crossing
       window of the 1.0 GHz revision moves with no delay cell left to
       restore it.
     - high
     - ``eco/route_nets.tcl`` routes only the changed nets, in a session
       from the DEF in which every other net is held as special wiring,
       and the wiring is spliced back by ``scripts/def_splice.py``.
     - frozen check of run s12 (logic, clock tree, placement) and
       ``layers`` of run s13 (V5 to V8, M6 to M9); crossing slacks of the
       views before and after (runs p01 and m01)
   * - M5
     - The source-only checks of a second design file add about seven
       minutes to CI, past its aim of 20 minutes.
     - medium
     - CI runs the lock, design, bench, coverage and mutant checks of
       ``design_rev2.json`` in the background beside the flow steps.
     - CI time in the README
   * - M6
     - The metal change of register revision 2 altered nine masks (M1 to
       M5, V1 to V4) although every new wire lay on M1 to M3, because the
       router rerouted each changed net whole and nine nets lost their old
       M4 and M5 wiring (run m01, section 4).
     - high
     - The changed nets keep their wiring. Only wiring on M1 to M3 that
       served a moved pin alone is removed, and the router adds new nets
       and joins to the kept wiring on M2 and M3, with every other wire
       held (specification, section 16.2). ``signoff/rmsc_metal.toml``
       freezes V3 to M9.
     - run m02: ``scripts/mask_diff.py`` finds only M1, V1, M2, V2 and M3
       changed, ``scripts/metal_wiring.py check`` finds all 22 nets
       connected, and run s16 signs the layout off with ``--record``
   * - M7
     - The README had grown to 315 lines of run history, release notes and
       attempt tables, where the statement of work asks for a short README
       with a results table.
     - medium
     - The README keeps the design, one picture, the targets against the
       results of the six revisions, the ECO rounds, the build and sign-off
       commands, the tools and the status. The run history and the open
       items moved to the release notes.
     - README of release 1.4
   * - M8
     - Every release run printed a make warning that the revision 2 proof
       rule overrode the generic proof rule for the same stamp, and the own
       checks of the six revisions ran one after another, keeping run s15
       waiting 21 minutes after its last sign-off.
     - low
     - The revision 2 synthesis proof has a folder of its own. The own
       checks run in two streams beside the sign-off, each logged apart.
     - ``make -n synth`` on the revision 2 copy prints the warning with
       the old rule and none with the new; run s17
   * - H1
     - The four-pass patches built on the frozen revision 1 RTL would
       process a stripe of HEIGHT 8,192, which the metal revision rejects
       with ERR_SIZE, lose the STRIPES clear and report an older revision
       than the part they replace.
     - high
     - The register revision 2 patches are applied first and the
       four-pass patches on top (``p4/p4.mk``), so ID reads 0x524D0204.
     - all 20 runs of ``design_p4.json`` passing in both simulators, the
       revision 2 run among them, and the registers run reading the ID
       (run s19)
   * - H2
     - A block share of 2.0% of IR drop would fail the pass, which read
       2.20% in the flat layout's pass stretch with an ideal M9 feed.
     - high
     - The pass's share is 2.25% and the top's drop at the pass pins is
       held to 0.25% by the project's own check. The pass follows the
       compact layout's grid, and its drop was judged on its first layout.
     - ``ir`` of run s18 (1.62%); ``ir_sum`` of the own checks (run d03)
   * - H3
     - The pass's inputs are not registered, so a path between two passes
       is a register, the gap wire and the next pass's input logic, and
       the receiving pass's run does not see OCV on the sending pass's
       tree.
     - medium
     - The input budget is the sending pass's clock-to-output and the gap
       wire, the output budget what the input logic leaves, and the
       minimum input delay is 0 ps, below the least real arrival
       (specification, section 17.3). No input register is added.
     - ``hierarchy_timing`` of the own checks: budgets against the flat
       arrivals, and flat hold at FF through every pass pin (run d03)
   * - H4
     - The limits' comments called the pass's 24,000 cells a ceiling,
       although one pass synthesizes to about 26,000 cells.
     - low
     - The comments were corrected in the locked limits.
     - ``size`` of runs s18 and s19
   * - H5
     - One timing view a corner serves both modes, so a view written with
       ``scan_en`` held at 0 would have no ``scan_in`` arcs and the chain
       joins between passes would go untimed.
     - medium
     - The views are written one corner a session from the functional
       SDC with ``scan_en`` free and no driving cell
       (``p4/pass_views.tcl``).
     - the slow view's ``scan_in`` setup and hold arcs; the top's shift
       mode in ``slack`` of run s19; flat timing in shift mode (run d03)
   * - H6
     - The pass's supply pins lie on M9, the top's own supply layer, so
       the top cannot land on them by vias, and joined only in the south
       channel each 294 um strap would be fed from one end.
     - high
     - The pass's straps are drawn at the top's pitch and phase, each
       pass stands at a whole number of strap pitches, and the top draws
       its straps and supply pins over the pass's at their full length.
     - ``grid`` and ``ir`` of run s19; ``ir_sum`` of the own checks
       (run d03)
   * - H7
     - The cell settings of both levels rest on the requirements'
       estimates and none covers all levels.
     - not changed
     - The settings stay as locked. The cells of each level are counted
       at synthesis and over both levels by the own checks.
     - ``size`` of runs s18 and s19; ``levels`` of the own checks (run d03)
   * - H8
     - The core reset reaches the farthest pass about 356 um from the
       synchronizer and fans out to every control register inside it, on
       one budget for all copies.
     - medium
     - A register beside each pass's ``reset`` pin and a matching
       register for the top's own units, so every unit leaves reset at
       the same edge.
     - the resets run of ``design_p4.json`` (reset at the fourth edge,
       stray pixel at its last edge, two-cycle pulse); flat timing of the
       reset paths at SS (run d03)
   * - D1
     - With 150 ps in and 850 ps out, a pass's output register has 120 ps
       for its clock-to-output, and ``out_cfg`` from a shadow register
       clocked 32 ps after the mean failed by 1.3 ps at the clock tree.
     - medium
     - 200 ps in and 800 ps out, which add up to the period
       (specification, section 17.3).
     - run d01; ``hierarchy_timing`` of the own checks (run d03)
   * - D2
     - Synthesis built the test bypass of the core reset with a third term
       of ``rst_n`` and the synchronizer, so with ``test_mode`` held low
       ``rst_n`` still reached the passes' reset pins: the top's timing
       missed the one-period bound from ``rst_n`` by 93 ps at pass 3, and
       the crossing check failed.
     - high
     - The gated pin is a kept wire, which synthesis builds as an AND with
       ``test_mode`` that case analysis cuts.
     - run d02; ``crossings`` and ``slack`` of run s19
   * - D3
     - The output stage's done event crosses the die to the status unit,
       which placement put by the register file, so its estimated wire ran
       over the passes and the clock tree stage stopped on its slew.
     - medium
     - The status unit is fenced into the south channel's west end.
     - run d02
   * - D4
     - Chains stitched through the top's flops before pass 0 changed the
       drivers of pass 0's chain inputs, which the equivalence checks
       compare at the macro.
     - high
     - The chains run from ``scan_in`` through the passes as the RTL joins
       them and end on the top's flops.
     - ``equiv`` and ``rtl`` of run s19
   * - D5
     - Buffers that placement put between pass 3's chain outputs and the
       ports were left with open inputs by the stitch, which the structure
       check failed.
     - medium
     - The stitch removes them and feeds the port buffer from the chain's
       end.
     - ``structure`` of run s19
   * - D6
     - The pass abstract's bloated M9 obstruction covered its own supply
       straps, so every strap of the top over a pass would short.
     - high
     - ``p4/abstract_m9.py`` drops the M9 obstruction once the layout
       shows no signal wiring on M9.
     - ``routing`` and ``lvs`` of run s19; tests of the script
   * - D7
     - The grid builder stops the top's core straps at the passes.
     - high
     - The top draws its straps and supply pins over the passes' straps
       by script (``p4/top_pdn.tcl``).
     - ``grid`` and ``ir`` of run s19

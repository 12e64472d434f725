# rmsc: RGBW-to-Bayer remosaic engine

`rmsc` converts the raw output of a 50-Mpixel RGBW sensor into Bayer data for
the camera ISP of a phone application processor. It takes stripes of up to
2,048 pixels over AXI4-Stream at one pixel per clock, interpolates the white
plane, seeds and refines the colour residuals in three guided-filter passes,
and returns RGGB Bayer pixels with a fixed latency. It is implemented flat in
ASAP7 with 16 SRAM macros, at 960 MHz for the base revision, at 1.0 GHz
for a second revision made by a timing ECO on the routed base, and at
1.1 GHz for a speed grade made by one more ECO round on the 1.0 GHz
revision. A compact derivative lays out the same RTL at 1.0 GHz anew in a
die of 78,625 um2, 25% smaller, for the ISP's next floorplan. A spare
revision adds 972 spare cells to the routed 1.0 GHz revision, and a metal
revision makes the firmware's register revision 2 on its metal and via
layers alone, with eight of those spares.

![Routed layout of the base, run r03: 16 macros in a north and a south row, logic band between](runs/r03_routed.png)

## Targets and results

The targets of the specification against the measured results of the four
revisions follow. Each figure names the run that made it (records in
[runs/](runs/)), and the table below it gives each run's commit. Run s04 is
the recorded whole sign-off of the base (RTL b715ee3, layout scripts of
9ab5666), run s05 that of the 1.0 GHz revision, whose only ECO round is run
e01, and run s08 that of the 1.1 GHz grade, whose only round is run g01.
Run s06 is `make signoff` from a clean checkout of release 1.0, which
signed off the base and the 1.0 GHz revision again with the same figures
as s04 and s05, and run s09 is `make signoff` from a clean checkout of
release 1.1, which signed off all three revisions again with the same
figures as s04, s05 and s08. Run s07 signed off the 1.0 GHz revision again with
`--record`, after run s05 had failed only its power check on the
workload's period. Run s10 is the recorded whole sign-off of the compact
derivative, laid out in its one attempt, run c01. Run s11 is `make
signoff` from a clean checkout of release 1.2, which signed off all four
revisions again with the same figures as s04, s05, s08 and s10.

| Target | Specification | Base, 960 MHz | 1.0 GHz revision | 1.1 GHz grade | Compact derivative, 1.0 GHz |
|---|---|---|---|---|---|
| Core clock | 960 MHz, then 1.0 GHz, at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty. The grade at 1.1 GHz (909 ps) | setup +96.3 ps at SS (s04, s06) | setup +54.6 ps at SS (s05, s06) | setup +9.2 ps at SS (s08) | setup +63.4 ps at SS (s10) |
| Hold | 8 ps uncertainty, at FF | +5.2 ps (s04, s06) | +7.5 ps (s05, s06) | +7.5 ps (s08) | +8.2 ps (s10) |
| Port budgets | 420 ps in, 480 ps out, 950 ps AXI4-Lite, in ps at every revision | met, worst port setup +311.4 ps (s04) | met, +270.0 ps (s05) | met, +178.7 ps (s08) | met, +215.4 ps (s10) |
| Throughput | 0.996 pixels a clock or more within a stripe | 0.99659 (s04) | same RTL | same RTL | same RTL, 0.99659 (s10) |
| Latency, 2,048 pixels, 3 passes | 10,325 clocks at most | 10,324 (s04) | same RTL | same RTL | same RTL, 10,324 (s10) |
| Size | about 50,000 cells, ceiling 100,000 | 86,051 cells at synthesis, 96,968 placed (s04) | 97,119 placed (s05) | 97,119 placed (s08) | 97,734 placed (s10) |
| Outline | 1.4:1 at 50% utilization, die at most 105,000 um2; the derivative at 67% in at most 80,000 um2 | 378 x 270 um core, die 104,878 um2, 51.7% (s04) | same outline, 51.7% (s05) | same outline, 51.7% (s08) | 326.6 x 233.3 um core, die 78,625 um2 at 1.393:1, 68.9% (s10) |
| SLVT share | 28% of cells at most | 17.68% of logic cells (own checks, s04) | 17.65% (own checks, s05) | 17.72% (own checks, g01) | 14.93% (own checks, c01) |
| ECO touched share | 4% of instances at most over all rounds of the 1.0 GHz revision, recorded for the grade | | 0.16%, 151 cells added (s05) | 0.38%, of 151 added, 201 resized and 18 moved (s08) | laid out anew, not counted |
| IR drop | 2.5% per rail at SS | 2.11%, 13.3 mV (s04, s06) | 2.20%, 13.9 mV (s05p, s06) | 2.42%, 15.2 mV (s08) | 1.79%, 11.3 mV on `VSS`; 1.69% on `VDD` (s10) |
| Power at the workload, SS | reported | 123.5 mW (s04, s06) | 126.1 mW (s05p, s06) | 132.7 mW (s08) | 125.7 mW (s10) |
| Routing layers | signals on M1 to M7, one M7 track in three kept free | no signal shape on the 1,992 reserved tracks (own checks, s04) | same (own checks, s05) | same (own checks, g01) | no signal shape on its 1,724 reserved tracks (own checks, c01) |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches (s04, s06) | same RTL and bench | same (s08) | same (s10) |
| Mutants | 26 of 30 and 14 of 20 in control | 96.7% of all, 90% in control (s04, s06) | same | same (s08) | same (s10) |
| Sign-off | SIGNOFF PASS at every revision, same limits | SIGNOFF PASS, 29 checks with the record (s06) | SIGNOFF PASS, 30 checks with the record and the frozen check (s06), and 29 with `--record` (s07) | SIGNOFF PASS, 29 checks with `--record` (s08), and 30 with the record and the frozen check (s09) | SIGNOFF PASS, 28 checks with `--record` (s10), and 29 with the record (s11) |

The spare and metal revisions keep the 1.0 GHz revision's outline, pins,
clock trees and limits. Their figures follow, the sign-off's unless the
run is p01 or m01. Run s15, `make signoff` from a clean checkout of
release 1.3, signed them off again with the same figures as s12 and s13.

| Target | Specification | Spare revision, 1.0 GHz | Metal revision, 1.0 GHz |
|---|---|---|---|
| Function | register revision 1, or 2 for the metal change (interface, section 3.3) | revision 1, the frozen RTL (s12) | revision 2, proved equal to its synthesis, which is proved equal to the patched RTL (m01, s13) |
| Core clock and hold | as above | setup +54.6 ps at SS, hold +7.5 ps at FF (s12) | setup +54.6 ps at SS, hold +7.5 ps at FF (s13); the patch's own paths +109.3 ps setup at SS and +59.5 ps hold at FF (m01) |
| Spares | about 1% of instances in clusters on a regular grid, LVT | 972 spares, 1.00% of 97,119 logic cells, 54 clusters of 18, farthest logic cell 53.9 um from a spare of each kind (p01) | 8 used, 964 left |
| Changes from the start layout | spares only, then metal and vias only | 972 cells added, 54 nets routed, nothing moved (s12) | 36 pin moves, 22 nets routed, masks M1 to M5 and V1 to V4 changed, base layers, V5 to V8 and M6 to M9 kept (m01) |
| Crossing window | as the 1.0 GHz revision | unchanged, `clk` late at most 40.5 ps, `axil_clk` 59.6 ps (p01) | crossing hold slacks at FF within 0.3 ps of the spare revision's, limits 40.5 and 59.5 ps (m01) |
| IR drop, power | 2.5% per rail; reported | 2.20%, 126.1 mW (s12) | 2.20%, 126.1 mW (s13) |
| SLVT share | 28% at most | 17.47% (own checks) | 17.47% (own checks) |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 in control | same RTL and bench (s12) | 99.8% lines, 99.4% branches, 96.7% and 90% of mutants on the patched RTL and bench (s13) |
| Sign-off | SIGNOFF PASS with `--record` | SIGNOFF PASS, 29 checks (s12); in the release run, 30 with the record check (s15) | SIGNOFF PASS, 29 checks (s13); in the release run, 30 with the record check (s15) |

The runs were made on these commits.

| Run | Commit | Run | Commit |
|---|---|---|---|---|
| s04 | 7ecff25 | s06 | 8cdfd1a (release 1.0 is 1e44364, the same design files) |
| s05 | d10a7cd | s07 | 5b6004a |
| s05p | 9cfc2c5 | g00, g01 | 267dccb |
| e00 | 7ecff25 | s08 | 267dccb |
| e01 | d10a7cd | own checks of the grade | cf9981c |
| s09 | cf9981c (release 1.1 is 514461b, whose grade scripts differ only in comments and report precision) | c01, s10 | 6920e04 |
| own checks of the compact derivative | 36ce688 | s11 | a1ba3f2 (release 1.2) |
| p01, s12 | cd55aa1 | m01, s13 | 088ef76 |
| m01, low-net variant | 940c0a8 | own checks of the spare and metal revisions | 8e08ade |
| s14 | 8e08ade (metal sign-off again on a70873a) | s15 | ad43278 (release 1.3) |

The ECO rounds of the 1.0 GHz revision and of the grade are given below.
Each line's figures are the sign-off's, with the touched count of its
frozen check counted from the base. The grade's rounds start from the
1.0 GHz revision, so its count includes the 151 cells of that round.

| Revision | Round | Cause | WNS / TNS at SS | Hold at FF | Touched, from the base | SLVT | Equivalence | Run |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 GHz | base at 1.0 GHz | | +54.6 / 0 ps | +5.2 ps | | 17.68% | | e00 |
| 1.0 GHz | 1 | hold window of the clock crossings | +54.6 / 0 ps | +7.5 ps | 151 added, 0 removed, 0 resized, 0 moved | 17.65% | equal to the frozen RTL | e01, s05 |
| 1.1 GHz | 1.0 GHz revision at 909 ps | | -36.4 / -395.8 ps, 35 endpoints | +7.5 ps | 151 added | 17.65% | | g00 |
| 1.1 GHz | 1 | setup of the normalizing multiply and the weight stages | +9.2 / 0 ps | +7.5 ps | 151 added, 0 removed, 201 resized, 18 moved (0.38%, 352 distinct cells) | 17.72% | equal to the frozen RTL | g01, s08 |

The compact derivative was laid out in one attempt, judged at placement
and global route before it was routed. Its figures are the flow's but for
the last line, which is the sign-off's.

| Attempt | Floorplan | Placed, ideal clocks | Global route | Routed, flow's timing | Sign-off | Runs |
|---|---|---|---|---|---|---|
| 1 | die 78,625 um2, channels 15.14 and 22.10 to 22.15 um, pixel pins in the band, base grid | setup +32.6 ps, 68.3% | no overflow, M5 near full in the pass channels | setup +49.7 ps at SS, hold +9.7 ps at FF, 0 markers | SIGNOFF PASS, setup +63.4 ps, hold +8.2 ps, IR 1.79% | c01, s10 |

## Status

All six revisions are signed off under the same locked limits, with
`signoff/pending` empty. The spare revision (run p01) holds 972 LVT spares
in 54 clusters on former fill sites of the routed 1.0 GHz revision, with
no other cell or wire changed; its whole sign-off with `--record` (run
s12) ended in SIGNOFF PASS with 29 checks. The metal revision (run m01)
makes register revision 2 with eight of those spares and 36 pin moves on
the metal and via layers alone, proved equal to the patched RTL through
its synthesis; its whole sign-off with `--record` on the second design
file (run s13) ended in SIGNOFF PASS with 29 checks. The released RTL,
testbench and model are unchanged, and the change lives in patches in
`eco/rev2`. The project's own checks pass on both layouts (30 of 30).

Release 1.3 is commit ad43278, described in
[doc/release.rst](doc/release.rst). `make signoff` from a clean checkout
of that commit itself (run s15, 153 minutes) rebuilt all six routed DEFs
byte for byte (`runs/release_1.3.sha256`), found the 225 released input
files and the four released DEFs equal to release 1.2, passed the own
checks of all six (183 of 183), and signed off the spare and metal
revisions whole: SIGNOFF PASS with 30 checks each, the record check
passing against the rows of runs s12 and s13. The commits after ad43278
change only documents and run records. An earlier run of the same target
on commit 8e08ade (run s14) failed only the metal revision's record
check, because that commit predates the row of run s13.

The compact derivative reached its slot of
80,000 um2 at 1.0 GHz in its first attempt (run c01): its whole sign-off
with `--record` (run s10) ended in SIGNOFF PASS with 28 checks, and the
project's own checks, with the released pin order, pass on its layout
(33 of 33).

Release 1.2 is commit a1ba3f2, described in section 6 of
[doc/release.rst](doc/release.rst). `make signoff` from a clean checkout
of that commit itself (run s11, 188 minutes) rebuilt the four layouts,
and the whole sign-off of each ended in SIGNOFF PASS with the record check
passing: 29 checks for the base at 960 MHz, 30 each for the 1.0 GHz
revision and the 1.1 GHz grade, whose frozen checks count from the base,
and 29 for the compact derivative. The routed DEFs of the three released
revisions are byte for byte those of release 1.1, and that of the
derivative is the one that run s10 signed off
(`runs/release_1.2.sha256`). The grade reached 1.1 GHz with its first ECO
round (run g01). The project's own checks (scan shift through all 16
chains, four-state reset of the RTL and both netlists, SLVT share,
utilization, clock spread, reserved M7 tracks, and the LEF, SDC and
Liberty views, and on the derivative its pin edges and order) pass on all
four layouts. The commits after a1ba3f2 change only documents and run
records. Release 1.1 is commit 514461b (run s09 on commit cf9981c), and
release 1.0 is commit 1e44364.

Closed:

- the spare revision and the metal revision of register revision 2, with
  their proofs, pictures and mask comparison (runs p01, s12, m01, s13)
- the patches of register revision 2 for the RTL, testbench and model, the
  second design file, and CI's source-only checks of it

- the specification, interface and review table, and the reference model
- the RTL with three passes and 16 macros, frozen at commit b715ee3
- the testbench, whose nine runs pass in both simulators
- floorplan, power grid, scan, clock trees, routing and GDS
- the 1.0 GHz revision by one ECO round and the 1.1 GHz grade by one more,
  each proved equal to the frozen RTL
- the hand-off views of the three revisions and their checks
- the compact derivative at 1.0 GHz in 78,625 um2, in one attempt, with
  its views and their checks
- the integration notes and CI

Open and known limits:

- The own checks of the six revisions run one after another in `make
  signoff`, about 19 minutes each beside the sign-offs, so the release
  run waited 21 minutes for them after its last sign-off (run s15). Make
  also warns there that the revision 2 proof's rule overrides the generic
  proof rule for the same stamp; the overriding rule is the one that runs.

- The metal change alters nine masks, M1 to M5 and V1 to V4. Its new
  wiring lies on M1 to M3, but the router routes a changed net whole, so
  the old M4 and M5 wiring of nine existing nets is removed. A patch on
  nets wired only on M1 to M3 would keep V3 to M5, but it needs 23 spares
  up to 133 um away and missed setup by 1,154 ps at SS (run m01).
- The spare plan's rule for reachable pins was tuned on this layout, and
  the router proves a spare's pins reachable only for the pins it routes.
  The farthest logic cell is about 54 um from a spare of each kind, at the
  ends of the macro channels (specification, section 15.2).
- The 54 spare flops are registers with tied-off clock pins, so a timing
  session on the spare and metal views warns of 54 unclocked register
  pins, all of them spare clocks (integration notes, section 9).
- The sign-off's DRC windows of the spare and metal revisions do not
  cover every cluster (runs s12 and s13).

- The 1.0 GHz revision needed no timing fix. The routed base fails no
  endpoint at 1.0 GHz in the sign-off's timing (run e00). Its one round
  pads the clock crossings, so that `clk` may arrive up to 40.5 ps after
  `axil_clk` at the pins, against 5.2 ps in the base (integration notes,
  section 1.1).
- The grade's static IR drop is 2.42% on `VDD` against the limit of 2.5%
  (run s08), so this grid leaves little room for a faster grade.
- The compact derivative's placed utilization is 68.9%, near the 70% that
  the project's own utilization check allows, and its global route needed
  three extra iterations to clear a first overflow of 35,585 tracks, with
  M5 near full along the pass channels (run c01). A later change that adds
  logic to it has little routing room in the channels.
- The derivative's congestion maps come from the open tool's global route
  of its DEF, which derates M5 more than the router does, so the maps'
  percentages are not the router's (run c01).
- The compact derivative had no round on its clock crossings, so `clk`
  may arrive at most 19.3 ps after `axil_clk` at its pins and `axil_clk`
  at most 23.3 ps after `clk`, against 40.5 and 59.6 ps for the 1.0 GHz
  revision (integration notes, section 1.1, review row C8). Its `clk` pin
  loads 11.2 fF at SS against 4.0 fF (review row C9).
- The derivative's pin order table was taken from the base's routed DEF,
  so the pin order own check is run on the derivative only.
- Mutants 10, 91 and 93 survive the mutant check and stay undecided by
  proof, after proofs of 900 s and of 14,400 s at one thread. The longer
  proofs ended with no answer after about 9,800 s (verification,
  section 3). The check's limits are met without them.
- The sign-off's rtl check rests on random cycles for 2,049 compare points
  of the normalizing products in the base and the 1.0 GHz revision, and
  for 2,051 in the grade, because the base's repair rebuilt those products
  and the grade's round resized cells in them. Its equiv check and
  the project's ECO proofs prove the routed netlists in full.
- The frozen check's touched share of the grade (0.38%) counts 18 cells
  twice, as resized and as moved. The distinct cells touched number 352
  (run s08).
- The 1.0 GHz round left the taps placed rather than fixed, and the grade's
  round moved one tap by 0.216 um. The tap rule still holds (review row
  G6).
- M8 runs only over the macros, and the rows are fed from the M9 straps
  (specification, section 11.3).
- The block is 86,000 cells against the estimate of 50,000, because a pass is
  26,000 cells and not the estimated 12,000 (specification, section 12).
- DRC is judged by the sign-off on 219 of the die's 1,092 windows of 10 um,
  as it draws them. The macros are black boxes in DRC and LVS, and every
  figure that rests on their typical-only timing and power views is an
  estimate.
- In a plain OpenSTA session the shift constraints leave the gated flops
  untimed (integration notes, section 9).
- CI (`bash .ci/run`) passed in 19 min 56 s on a clean clone of commit
  401cb4b with an empty home folder, at a thread count of 4, alone on the
  machine, and in 20 min 49 s on commit c5c7b05 beside the builds of run
  s14 at 8 threads. The source-only checks of
  register revision 2 (lock, design, bench, coverage and mutants on
  `design_rev2.json`, 6 minutes) run beside the flow steps. It took
  14 min 48 s alone on commit 2dae4f0, before the derivative's and the
  second design file's checks were added.
- Whole sign-offs run one after another, because one peaks at about 25 GB
  and two side by side exceeded the machine's 47 GB. `make signoff` signs
  off the spare and metal revisions and compares the four released ones
  with release 1.2. `make signoff-all` signs off all six, for about five
  hours.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and simulation models |
| `model/` | bit-exact Python reference model |
| `tests/` | model tests, generated test vectors (`tests/cases`), own checks, mutant patches |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement and later stages, one Tcl script a stage, and the views |
| `eco/` | timing ECO rounds of the 1.0 GHz revision |
| `grade/` | timing ECO rounds of the 1.1 GHz grade |
| `compact/` | settings, floorplan, pin script and pin order of the compact derivative |
| `spare/` | spare mix, cluster grid, insertion and picture of the spare revision |
| `metal/` | metal patch of register revision 2 (generated by `scripts/metal_patch.py`) and its stages |
| `eco/rev2/` | RTL, testbench and model patches of register revision 2, applied to a copy under `build/rev2` |
| `tools/` | tool-specific scripts and make includes, with the tool versions |
| `signoff/` | sign-off configurations of the six revisions, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, review, verification, integration notes, release |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD,
KLayout, Verilator, Python 3 and the installed sign-off command `signoff`,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed
off. Synthesis, placement and routing, simulation and equivalence run on the
tools named in [tools/README.rst](tools/README.rst).

## Use

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, global and detailed placement into `build/flow` |
| `make final` | clock trees, routing, final timing, GDS and the routed picture of the base |
| `make eco` | the 1.0 GHz revision from the routed base into `build/eco`, each round proved equal to the RTL |
| `make grade` | the 1.1 GHz grade from the 1.0 GHz revision into `build/grade`, each round proved equal to the RTL |
| `make grade-start` | the 1.0 GHz revision timed at 909 ps, with its failing endpoints sorted into classes |
| `make compact` | the compact derivative from the base's synthesized netlist to GDS and its routed picture, in `build/compact` (`make compact-place` through placement, `make compact-congestion` the clock trees and the congestion maps) |
| `make spare` | the spare revision from the routed 1.0 GHz revision into `build/spare` (`make spare-plan` the plan and its figures alone) |
| `make metal` | register revision 2 on the spare revision's metal layers into `build/metal`, with its proof, the mask comparison and the paths through the patch |
| `make rev2-sources`, `make rev2-synth`, `make rev2-bench` | the patched copy of the RTL, testbench and model under `build/rev2`, its synthesis, and its bench runs through `design_rev2.json` |
| `make views` | hand-off views of the six revisions in `build/flow/views`, `build/eco/views`, `build/grade/views`, `build/compact/views`, `build/spare/views` and `build/metal/views` |
| `make crossing-slacks` | worst slacks between `clk` and `axil_clk` from a revision's views (`CROSSING_FLOW`, default the grade) |
| `make own-checks` | the project's own checks on the base (`OWN_FLOW=build/eco OWN_PERIOD=1000` for the 1.0 GHz revision, `OWN_FLOW=build/grade OWN_PERIOD=909` for the grade, `OWN_FLOW=build/compact OWN_PERIOD=1000 OWN_PIN_ORDER=compact/pin_order.txt OWN_FLOORPLAN_PCT=67` for the derivative, `OWN_FLOW=build/spare OWN_PERIOD=1000` for the spare revision, and for the metal revision the settings `OWN_METAL` of the Makefile) |
| `make signoff` | the six revisions from a clean checkout to GDS and views, the own checks of all six, the whole sign-offs of the spare and metal revisions one after the other, and the comparison of the four released revisions' 225 input files and routed DEFs with release 1.2 (`runs/release_1.2_inputs.sha256`, `runs/release_1.2.sha256`) |
| `make signoff-all` | as `make signoff`, with all six whole sign-offs, for a change that touches the released inputs |
| `make release-inputs` | writes the checksums of the released inputs from the release 1.2 commit |
| `make bench` | every testbench run in both simulators |
| `make ci` | the CI set: sign-off design, bench, coverage and mutant checks, model and check tests, the flow through global placement with its equivalence proof, the early sign-off and the floorplan target check, the same early sign-off and target check on the compact derivative's placement, and beside them the source-only checks of register revision 2 |
| `bash .ci/run` | installs what CI needs, then runs `make ci` |

The flow runs at the default `THREADS=8`. The stages' content stamps
record the thread count, so a call with another count rebuilds the
layouts from synthesis on. `build/` may be a link to a folder outside the checkout. Test vectors are
made by `python3 tests/cases/generate.py` from the model and are committed.

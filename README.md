# rmsc: RGBW-to-Bayer remosaic engine

`rmsc` converts the raw output of a 50-Mpixel RGBW sensor into Bayer data for
the camera ISP of a phone application processor. It takes stripes of up to
2,048 pixels over AXI4-Stream at one pixel per clock, interpolates the white
plane, seeds and refines the colour residuals in three guided-filter passes,
and returns RGGB Bayer pixels with a fixed latency. It is implemented flat in
ASAP7 with 16 SRAM macros, at 960 MHz for the base revision and at 1.0 GHz
for a second revision made by a timing ECO on the routed base.

![Routed layout of the base, run r03: 16 macros in a north and a south row, logic band between](runs/r03_routed.png)

## Targets and results

The targets of the specification against the measured results of both
revisions follow. Each figure names the run that made it (records in
[runs/](runs/)) and the commit it was measured on. Run s04 is the recorded
whole sign-off of the base (RTL b715ee3, layout scripts of 9ab5666), run s05
that of the 1.0 GHz revision, whose only ECO round is run e01, and run s06
is `make signoff` from a clean checkout of commit 8cdfd1a, which signed off
both revisions again. s06 gave the same figures as s04 and s05. Run s07
signed off the 1.0 GHz revision again with `--record`, after run s05 had
failed only its power check on the workload's period.

| Target | Specification | Base, 960 MHz | Run | 1.0 GHz revision | Run | Commit |
|---|---|---|---|---|---|---|
| Core clock | 960 MHz, then 1.0 GHz, at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | setup +96.3 ps at SS | s04, s06 | setup +54.6 ps at SS | s05, s06 | 7ecff25, d10a7cd, 8cdfd1a |
| Hold | 8 ps uncertainty, at FF | +5.2 ps | s04, s06 | +7.5 ps | s05, s06 | 7ecff25, d10a7cd, 8cdfd1a |
| Port budgets | 420 ps in, 480 ps out, 950 ps AXI4-Lite, in ps at both revisions | met, worst port setup +311.4 ps | s04 | met, worst port setup +270.0 ps | s05 | 7ecff25, d10a7cd |
| Throughput | 0.996 pixels a clock or more within a stripe | 0.99659 | s04 | same RTL | s05 | b715ee3 |
| Latency, 2,048 pixels, 3 passes | 10,325 clocks at most | 10,324 | s04 | same RTL | s05 | b715ee3 |
| Size | about 50,000 cells, ceiling 100,000 | 86,051 cells at synthesis, 96,968 placed | s04 | 97,119 placed | s05 | 7ecff25, d10a7cd |
| Outline | 1.4:1 at 50% utilization, die at most 105,000 um2 | 378 x 270 um core, die 104,878 um2, 51.7% | s04 | same outline, 51.7% | s05 | 7ecff25, d10a7cd |
| SLVT share | 28% of cells at most | 17.68% of logic cells | own checks on s04 | 17.65% | own checks on s05 | d8eb207 |
| ECO touched share | 4% of instances at most, all rounds | | | 0.16% (151 cells added) | s05 | d10a7cd |
| IR drop | 2.5% per rail at SS | 2.11% (13.3 mV) | s04, s06 | 2.20% (13.9 mV) | s05p, s06 | 7ecff25, 9cfc2c5, 8cdfd1a |
| Power at the workload, SS | reported | 123.5 mW | s04, s06 | 126.1 mW | s05p, s06 | 7ecff25, 9cfc2c5, 8cdfd1a |
| Routing layers | signals on M1 to M7, one M7 track in three kept free | no signal shape on the 1,992 reserved tracks | own checks on s04 | same | own checks on s05 | d8eb207 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches | s04, s06 | same RTL and bench | s05 | b715ee3 |
| Mutants | 26 of 30 and 14 of 20 in control | 96.7% of all, 90% in control | s04, s06 | same | s05 | b715ee3 |
| Sign-off | SIGNOFF PASS at both revisions, same limits | SIGNOFF PASS, 29 checks with the record | s06 | SIGNOFF PASS, 30 checks with the record and the frozen check; 29 with `--record` | s06, s07 | 8cdfd1a, 5b6004a |

The ECO round is given in the table below. The figures of the base at
1.0 GHz and of round 1 are the sign-off's, and the touched count is its
frozen check, counted from the base.

| Round | Cause | WNS / TNS at SS | Hold at FF | Touched | SLVT | Equivalence | Run |
|---|---|---|---|---|---|---|---|
| base at 1.0 GHz | | +54.6 / 0 ps | +5.2 ps | | 17.68% | | e00 |
| 1 | hold window of the clock crossings | +54.6 / 0 ps | +7.5 ps | 151 added, 0 removed, 0 resized, 0 moved | 17.65% | equal to the frozen RTL | e01, s05 |

## Status

Both revisions are signed off under the same locked limits, with
`signoff/pending` empty. `make signoff` from a clean checkout of commit
8cdfd1a (run s06) rebuilt both layouts byte for byte as signed off in runs
s04 and s05, and the whole sign-off of each ended in SIGNOFF PASS with the
record check passing: 29 checks for the base at 960 MHz and 30 for the
1.0 GHz revision, whose frozen check counts 151 cells added and none
removed, resized or moved. The project's own checks (scan shift through
all 16 chains, four-state reset of the RTL and both netlists, SLVT share,
utilization, clock spread, reserved M7 tracks, and the LEF, SDC and
Liberty views) pass on both layouts. Release 1.0 is commit 1e44364, and
[doc/release.rst](doc/release.rst) describes it.

Closed: the specification, interface and review table; the reference
model; the RTL with three passes and 16 macros, frozen at commit b715ee3;
the testbench, whose nine runs pass in both simulators; floorplan, power
grid, scan, clock trees, routing and GDS; the 1.0 GHz revision by one ECO
round, proved equal to the frozen RTL; the hand-off views of both
revisions and their checks; the integration notes; CI.

Open and known limits:

- The 1.0 GHz revision needed no timing fix. The routed base fails no
  endpoint at 1.0 GHz in the sign-off's timing (run e00). Its one round
  pads the clock crossings, so that `clk` may arrive up to 40.5 ps after
  `axil_clk` at the pins, against 5.2 ps in the base (integration notes,
  section 1.1).
- Mutants 10, 91 and 93 survive the mutant check and stay undecided by
  proof (verification, section 3). The check's limits are met without them.
- The sign-off's rtl check rests on random cycles for 2,049 compare points
  of the normalizing products, which repair rebuilt. Its equiv check and
  the project's ECO proofs prove the routed netlists in full.
- M8 runs only over the macros, and the rows are fed from the M9 straps
  (specification, section 11.3).
- The block is 86,000 cells against the plan's 50,000, because a pass is
  26,000 cells and not the estimated 12,000 (specification, section 12).
- DRC is judged by the sign-off on 219 of the die's 1,092 windows of 10 um,
  as it draws them. The macros are black boxes in DRC and LVS, and every
  figure that rests on their typical-only timing and power views is an
  estimate.
- In a plain OpenSTA session the shift constraints leave the gated flops
  untimed (integration notes, section 9).
- CI (`bash .ci/run`) took 18 minutes on a clean clone, of which the
  coverage check is about 2.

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
| `tools/` | tool-specific scripts and make includes, with the tool versions |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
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
| `make views` | hand-off views of both revisions in `build/flow/views` and `build/eco/views` |
| `make own-checks` | the project's own checks on the base (`OWN_FLOW=build/eco OWN_PERIOD=1000` for the revision) |
| `make signoff` | both revisions from a clean checkout to GDS and views, both whole sign-offs and the own checks of each |
| `make bench` | every testbench run in both simulators |
| `make ci` | the CI set: sign-off design, bench, coverage and mutant checks, model and check tests, the flow through global placement with its equivalence proof, the early sign-off and the floorplan target check |
| `bash .ci/run` | installs what CI needs, then runs `make ci` |

`build/` may be a link to a folder outside the checkout. Test vectors are
made by `python3 tests/cases/generate.py` from the model and are committed.

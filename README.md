# rmsc: RGBW-to-Bayer remosaic engine

`rmsc` converts the raw output of a 50-Mpixel RGBW sensor into Bayer data for
the camera ISP of a phone application processor. It takes stripes of up to
2,048 pixels over AXI4-Stream at one pixel per clock, interpolates the white
plane, seeds and refines the colour residuals in three guided-filter passes,
and returns RGGB Bayer pixels with a fixed latency. The block is laid out flat
in ASAP7 with 16 SRAM macros, in six revisions. The base runs at 960 MHz. A
timing ECO on the routed base makes the 1.0 GHz revision, and one more ECO
round on that revision makes the 1.1 GHz grade. The compact derivative lays out
the same RTL anew at 1.0 GHz in a die of 78,625 um2, 25% smaller, for the ISP's
next floorplan. The spare revision adds 972 spare cells to the routed 1.0 GHz
revision, and the metal revision makes register revision 2 of the firmware
with eight of those spares, changing only the masks M1 to M3 and V1 to V2.
The four-pass derivative runs register revision 2 with four passes at
1.0 GHz, built as a hierarchy: the pass is hardened once and placed four times.

![Routed layout of the base, run r03: 16 macros in a north and a south row, logic band between](runs/r03_routed.png)

## Targets and results

The targets of the specification and the measured results of the six
revisions and the four-pass derivative are listed below. Each figure names the run that made it, whose
record is in [runs/](runs/). The commit of every run is listed in
[the release notes](doc/release.rst), section 11.1. "Same RTL" means that the
revision has the base's RTL and testbench, so the base's figure holds.

| Target | Specification | Base, 960 MHz | 1.0 GHz revision | 1.1 GHz grade | Compact, 1.0 GHz | Spare, 1.0 GHz | Metal, 1.0 GHz | Four-pass, 1.0 GHz |
|---|---|---|---|---|---|---|---|---|
| Function | register revision 1, or 2 for the metal change (interface, section 3.3) | revision 1 | revision 1 | revision 1 | revision 1 | revision 1, the frozen RTL (s12) | revision 2, proved equal to its synthesis, which is proved equal to the patched RTL (m02, s16) | revision 2 with four passes, ID 0x524D0204, every run of both revisions' sets (s19) |
| Setup at SS | 960 MHz, then 1.0 GHz, at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, the grade at 1.1 GHz (909 ps) | +96.3 ps (s04, s06) | +54.6 ps (s05, s06) | +9.2 ps (s08) | +63.4 ps (s10) | +54.6 ps (s12) | +54.6 ps (s16, s17), the patch's own paths +101.9 ps (m02) | top +7.8 ps (s19), pass +60.7 ps (s18), flat +15.7 ps (d03) |
| Hold at FF | 8 ps uncertainty | +5.2 ps (s04, s06) | +7.5 ps (s05, s06) | +7.5 ps (s08) | +8.2 ps (s10) | +7.5 ps (s12) | +7.5 ps (s16, s17), the patch's own paths +58.1 ps (m02) | top +14.0 ps (s19), pass +13.7 ps (s18), flat +13.8 ps (d03) |
| Port budgets | 420 ps in, 480 ps out, 950 ps AXI4-Lite | met, worst port setup +311.4 ps (s04) | met, +270.0 ps (s05) | met, +178.7 ps (s08) | met, +215.4 ps (s10) | | | met (s19), and the pass's own budgets against the flat arrivals (d03) |
| Crossing window | as the 1.0 GHz revision (integration notes, section 1.1) | | | | | unchanged, `clk` late at most 40.5 ps, `axil_clk` 59.6 ps (p01) | crossing hold slacks at FF at or above the spare revision's, so its limits of 40.5 and 59.6 ps hold (m02) | `clk` late at most 39.3 ps, `axil_clk` 48.9 ps (d03) |
| Throughput | 0.996 pixels a clock or more within a stripe | 0.99659 (s04) | same RTL | same RTL | 0.99659 (s10) | same RTL | | 0.99659 (s19) |
| Latency, 2,048 pixels | 10,325 clocks at most with three passes, 12,391 with four | 10,324 (s04) | same RTL | same RTL | 10,324 (s10) | same RTL | | 12,390 of 12,391 with four passes (s19) |
| Size | about 50,000 cells, ceiling 100,000 | 86,051 cells at synthesis, 96,968 placed (s04) | 97,119 placed (s05) | 97,119 placed (s08) | 97,734 placed (s10) | 98,145 placed (s12) | 85,793 at synthesis, 98,145 placed (s16) | 7,769 top and 26,559 pass cells at synthesis, 113,898 logic cells over both levels (s19) |
| Outline | 1.4:1 at 50% utilization, die at most 105,000 um2, the compact derivative at 67% in at most 80,000 um2, the four-pass one at 50% in at most 135,500 um2 | 378 x 270 um core, die 104,878 um2, 51.7% (s04) | same outline, 51.7% (s05) | same outline, 51.7% (s08) | 326.6 x 233.3 um core, die 78,625 um2 at 1.393:1, 68.9% (s10) | outline of the 1.0 GHz revision (s12) | outline of the 1.0 GHz revision (s16) | 426.4 x 304.6 um core, die 133,036 um2 at 1.394:1, 52.7% over both levels (s19, d03) |
| SLVT share | 28% of cells at most | 17.68% (own checks, s04) | 17.65% (own checks, s05) | 17.72% (own checks, g01) | 14.93% (own checks, c01) | 17.47% (own checks, s15) | 17.47% (own checks, s17) | 17.42% over both levels (own checks, d03) |
| Changes from the start layout | ECO rounds touch 4% of instances at most, then spares only, then metal and vias only | | 0.16%, 151 cells added (s05) | 0.38%, of 151 added, 201 resized and 18 moved (s08) | laid out anew, not counted | 972 cells added, 54 nets routed, nothing moved (s12) | 36 pin moves, 16.7 um of wire removed and 326.4 um added on M2 and M3, masks M1 to M3 and V1 to V2 changed, V3 to M9 frozen (m02, s16) | laid out anew, not counted |
| Spares | about 1% of instances in clusters on a regular grid, LVT | | | | | 972, 1.00% of 97,119 logic cells, 54 clusters of 18, farthest logic cell 53.9 um from a spare of each kind (p01) | 8 used, 964 left (m01, m02) | |
| IR drop | 2.5% per rail at SS, in the four-pass derivative 2.25% to the pass and 0.25% to the top at the pass pins | 2.11%, 13.3 mV (s04, s06) | 2.20%, 13.9 mV (s05p, s06) | 2.42%, 15.2 mV (s08) | 1.79%, 11.3 mV on `VSS`, 1.69% on `VDD` (s10) | 2.20% (s12) | 2.20%, 13.9 mV (s16) | pass 1.62% (s18), top 1.80% at its own cells and 0.001% at the pass pins, sum 1.62% (s19, d03) |
| Power at the workload, SS | reported | 123.5 mW (s04, s06) | 126.1 mW (s05p, s06) | 132.7 mW (s08) | 125.7 mW (s10) | 126.1 mW (s12) | 126.1 mW (s16) | 159.3 mW (s19) |
| Routing layers | signals on M1 to M7, one M7 track in three kept free | no signal on the 1,992 reserved tracks (own checks, s04) | same (own checks, s05) | same (own checks, g01) | none on its 1,724 reserved tracks (own checks, c01) | | | none on the 2,244 reserved tracks of the assembled layout (d03) |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches (s04, s06) | same RTL and bench | same (s08) | same (s10) | same RTL and bench (s12) | 99.8%, 99.4% on the patched RTL and bench (s16) | 99.8% lines, 99.7% branches (s19) |
| Mutants | 26 of 30, and 14 of 20 in control | 96.7% of all, 90% in control (s04, s06) | same | same (s08) | same (s10) | same RTL and bench (s12) | 96.7% and 90% on the patched RTL (s16) | 30 of 30 and 17 of 20 in control (s19), pass 29 of 30 and 14 of 20 (s18) |
| Sign-off | SIGNOFF PASS at every revision, same limits | 29 checks (s06, s09, s11) | 30 checks (s06, s09, s11), 29 with `--record` (s07) | 29 with `--record` (s08), 30 (s09, s11) | 28 with `--record` (s10), 29 (s11) | 29 with `--record` (s12), 30 (s15) | 29 with `--record` (s16), 30 (s17) | pass 29 checks (s18), top 30 (s19) |

## ECO rounds

The ECO rounds of the 1.0 GHz revision (round e01) and of the grade (round
g01) are listed below with the sign-off's figures. The touched count is the
frozen check's, counted from the base, so the grade's count includes the
151 cells of the 1.0 GHz round.

| Revision | Round | Cause | WNS / TNS at SS | Hold at FF | Touched, from the base | SLVT | Equivalence | Run |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 GHz | start, the base at 1.0 GHz | | +54.6 / 0 ps | +5.2 ps | | 17.68% | | e00 |
| 1.0 GHz | e01 | hold window of the clock crossings | +54.6 / 0 ps | +7.5 ps | 151 added, 0 removed, 0 resized, 0 moved (0.16%) | 17.65% | equal to the frozen RTL | e01, s05 |
| 1.1 GHz | start, the 1.0 GHz revision at 909 ps | | -36.4 / -395.8 ps, 35 endpoints | +7.5 ps | 151 added | 17.65% | | g00 |
| 1.1 GHz | g01 | setup of the normalizing multiply and the weight stages | +9.2 / 0 ps | +7.5 ps | 151 added, 0 removed, 201 resized, 18 moved (0.38%, 352 distinct cells) | 17.72% | equal to the frozen RTL | g01, s08 |

## Build, test and sign-off

The main targets are listed below. Every target and its settings, among
them `THREADS` (8 by default), are given in [the release notes](doc/release.rst),
section 13.2.

| Command | What it does |
|---|---|
| `make place`, `make final` | the base through placement, then to routing, GDS and its picture, in `build/flow` |
| `make eco`, `make grade` | the 1.0 GHz revision in `build/eco` and the 1.1 GHz grade in `build/grade`, each round proved equal to the RTL |
| `make compact` | the compact derivative from the base's synthesized netlist to GDS in `build/compact` |
| `make spare`, `make metal` | the spare revision in `build/spare`, and register revision 2 on its metal layers in `build/metal` |
| `make views` | the hand-off views of the six revisions in `build/*/views` |
| `make p4-pass`, `make p4-top` | the four-pass derivative's pass to its views in `build/p4_pass`, then its top to GDS in `build/p4_top` |
| `make own-checks` | the project's own checks of one revision; with `OWN_LEVEL=rmsc_p4` (or `make p4-own-checks`), of the derivative's hierarchy |
| `make bench` | every testbench run in both simulators |
| `make ci` | the CI set of checks, the test command of `.ci/run` |
| `make signoff` | every level from a clean checkout, all own checks, the whole sign-offs of the derivative's pass and top, and the comparison of the six released revisions with release 1.4 |
| `make signoff-all` | as `make signoff`, with the whole sign-offs of all eight levels |

`bash .ci/run` installs `make`, `pytest` and `numpy` and then runs `make ci`.
CI passed in 13 min 10 s on a clean clone of commit c369eea with an empty
home folder, at a thread count of 4, beside the builds of run s21.

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD,
KLayout, Verilator, Python 3 and the installed sign-off command `signoff`.
Only its `SIGNOFF PASS` counts as signed off. The tools for synthesis,
place and route, simulation and equivalence are given, with their versions
and steps, in [tools/README.rst](tools/README.rst).

## Status

All six revisions and both levels of the four-pass derivative are signed
off under the locked limits, with `signoff/pending` empty. The figures
above hold for release 1.5, commit c369eea, whose release run s21
(47 minutes) rebuilt every level, found the six released revisions'
routed DEFs and 254 input files equal to release 1.4's, passed the own
checks of the six (183 of 183) and of the derivative's hierarchy (30 of
30), and signed off the pass (29 checks) and then the top (30).

Closed:

- the specification, interface and review table, and the reference model
- the RTL with three passes and 16 macros, frozen at commit b715ee3, and
  the testbench, whose nine runs pass in both simulators
- floorplan, power grid, scan, clock trees, routing and GDS
- the 1.0 GHz revision by one ECO round and the 1.1 GHz grade by one more,
  each proved equal to the frozen RTL
- the compact derivative at 1.0 GHz in 78,625 um2, in one attempt (run c01)
- the spare revision (runs p01, s12) and the metal revision of register
  revision 2 in five masks (runs m02, s16), with their proofs, pictures
  and mask comparison, and the patches, second design file and CI checks of
  register revision 2
- a release run that prints no make warning and runs the own checks
  beside the sign-off (run s17)
- the four-pass derivative as a hierarchy: the pass hardened once and
  placed four times, both levels signed off (runs s18, s19), flat timing,
  budgets, IR sum and the other checks of the hierarchy (run d03), and
  its model tests
- the hand-off views of all six revisions and their checks, the
  integration notes and CI

The open items include the four-pass top's +7.8 ps on the reset pin's
bound and its narrower crossing window, the hardened pass's mutants at
the bar, the metal revision's 0.81 um of dead-end wiring
and its one rip-up window, the spare plan's reach, the unclocked spare
flops, the DRC windows, the compact derivative's narrow crossing window,
three undecided mutants, the random compare points of the rtl check, and
the run times of `make signoff` and CI. All of them are listed in
[the release notes](doc/release.rst), section 12.

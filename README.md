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
with nine of those spares, and restores its clock crossing window with two
more, changing only the masks M1 to M3 and V1 to V2.
The four-pass derivative runs register revision 2 with four passes at
1.0 GHz, built as a hierarchy: the pass is hardened once and placed four times.

![Routed layout of the base, run r04: 16 macros in a north and a south row, logic band between](runs/r04_routed.png)

## Targets and results

The targets of the specification and the measured results of the six
revisions and the four-pass derivative are listed below, all on the RTL of
commit 963f187, whose input stage recovers from malformed stripes
(specification, section 7). Every level was laid out anew on it (runs r04
and m04) and signed off whole (runs s22 to s28 and s31), and the release
run of release 1.6 (run s30) built and signed off every level again from
a clean checkout with the same figures. Each figure names the run that
made it, whose record is in [runs/](runs/). "Same RTL" means that the
revision has the base's RTL and testbench, so the base's figure holds.

| Target | Specification | Base, 960 MHz | 1.0 GHz revision | 1.1 GHz grade | Compact, 1.0 GHz | Spare, 1.0 GHz | Metal, 1.0 GHz | Four-pass, 1.0 GHz |
|---|---|---|---|---|---|---|---|---|
| Function | register revision 1, or 2 for the metal change (interface, section 3.3) | revision 1 | revision 1 | revision 1 | revision 1 | revision 1 (s28) | revision 2, proved equal to its synthesis, which is proved equal to the patched RTL (m04, s31) | revision 2 with four passes, ID 0x524D0204, every run of both revisions' sets (s25) |
| Setup at SS | 960 MHz, then 1.0 GHz, at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, the grade at 1.1 GHz (909 ps) | +105.9 ps (s22) | +64.2 ps (s23) | +8.5 ps (s27) | +102.3 ps (s26) | +64.2 ps (s28) | +64.2 ps (s31), the patch's acceptance path +69.8 ps in the flow's timing (m04) | top +47.2 ps (s25), pass +60.7 ps (s24), flat +48.4 ps (d04) |
| Hold at FF | 8 ps uncertainty | +8.7 ps (s22) | +7.6 ps (s23) | +7.6 ps (s27) | +7.9 ps (s26) | +7.6 ps (s28) | +7.6 ps (s31) | top +14.2 ps (s25), pass +13.7 ps (s24), flat +10.1 ps (d04) |
| Port budgets | 420 ps in, 480 ps out, 950 ps AXI4-Lite | met (s22) | met (s23) | met (s27) | met (s26) | | | met (s25), and the pass's own budgets against the flat arrivals (d04) |
| Crossing window | as the 1.0 GHz revision (integration notes, section 1.1) | | | | | unchanged from the 1.0 GHz revision, `clk` late at most 65.7 ps, `axil_clk` 55.0 ps (r04) | `clk` late at most 64.0 ps, `axil_clk` 60.0 ps, after two timing edits on the HEIGHT logic's crossing from `axil_clk` (m04, s31) | `clk` late at most 38.5 ps, `axil_clk` 49.4 ps (d04) |
| Throughput | 0.996 pixels a clock or more within a stripe | 0.99659 (s22) | same RTL | same RTL | 0.99659 (s26) | same RTL | | 0.99659 (s25) |
| Latency, 2,048 pixels | 10,325 clocks at most with three passes, 12,391 with four | 10,324 (s22) | same RTL | same RTL | 10,324 (s26) | same RTL | | 12,390 of 12,391 with four passes (s25) |
| Size | about 50,000 cells, ceiling 100,000 | 85,917 cells at synthesis, 95,812 placed (s22) | 96,421 placed (s23) | 96,421 placed (s27) | 98,330 placed (s26) | 97,447 placed (s28) | 85,849 at synthesis, 97,447 placed (s31) | 7,743 top and 26,559 pass cells at synthesis, 113,872 logic cells over both levels (d04) |
| Outline | 1.4:1 at 50% utilization, die at most 105,000 um2, the compact derivative at 67% in at most 80,000 um2, the four-pass one at 50% in at most 135,500 um2 | 378 x 270 um core, die 104,878 um2, 51.5% (s22) | same outline, 51.6% (s23) | same outline (s27) | 326.6 x 233.3 um core, die 78,625 um2 at 1.393:1, 69.0% (s26) | outline of the 1.0 GHz revision (s28) | outline of the 1.0 GHz revision (s31) | 426.4 x 304.6 um core, die 133,036 um2 at 1.394:1, 52.7% over both levels (s25, d04) |
| SLVT share | 28% of cells at most | 19.34% (own checks, r04) | 19.22% (own checks, r04) | 20.32% (own checks, r04) | 14.38% (own checks, r04) | 19.02% (own checks, r04) | 19.02% (own checks, m04) | 17.43% over both levels (own checks, d04) |
| Changes from the start layout | ECO rounds touch 4% of instances at most, then spares only, then metal and vias only | | 0.63%, 609 cells added (s23) | 2.69%, of 609 added, 1,825 resized and 158 moved (s27) | laid out anew, not counted | 972 cells added, 54 nets routed, nothing moved (s28) | 46 pin edits on 11 spares (38 for the function on 9, 8 for the timing of the crossings), 28 nets routed again on M2 and M3, masks M1 to M3 and V1 to V2 changed, V3 to M9 frozen (m04, s31) | laid out anew, not counted |
| Spares | about 1% of instances in clusters on a regular grid, LVT | | | | | 972, 1.01% of 96,421 logic cells, 54 clusters of 18, farthest logic cell 56.3 um from a spare of each kind (r04) | 11 used, 961 left (m04) | |
| IR drop | 2.5% per rail at SS, in the four-pass derivative 2.25% to the pass and 0.25% to the top at the pass pins | 1.79%, 11.3 mV (s22) | 1.83%, 11.5 mV (s23) | 1.93%, 12.1 mV (s27) | 1.79%, 11.3 mV (s26) | 1.83% (s28) | 1.83%, 11.5 mV (s31) | pass 1.62% (s24), top 1.80% at its own cells, 0.001% at the pass pins, sum 1.62% (s25, d04) |
| Power at the workload, SS | reported | 123.4 mW (s22) | 126.1 mW (s23) | 132.9 mW (s27) | 125.9 mW (s26) | 126.1 mW (s28) | 126.1 mW (s31) | 159.4 mW (s25) |
| Routing layers | signals on M1 to M7, one M7 track in three kept free | no signal on the 1,992 reserved tracks (own checks, r04) | same (own checks, r04) | same (own checks, r04) | none on its 1,724 reserved tracks (own checks, r04) | | | none on the 2,244 reserved tracks of the assembled layout (d04) |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches (s22) | same RTL and bench (s23) | same (s27) | same (s26) | same RTL and bench (s28) | 99.8%, 99.4% on the patched RTL and bench (s31) | 99.8% lines, 99.7% branches (s25) |
| Mutants | 26 of 30, and 14 of 20 in control | 96.7% of all, 90% in control (s22) | same (s23) | same (s27) | same (s26) | same RTL and bench (s28) | 96.7% and 90% on the patched RTL (s31) | 30 of 30 and 17 of 20 in control (s25), pass 29 of 30 and 14 of 20 (s24) |
| Sign-off | SIGNOFF PASS at every revision, same limits | 28 checks with `--record` (s22) | 29 with `--record` (s23) | 29 with `--record` (s27) | 28 with `--record` (s26) | 29 with `--record` (s28) | 29 with `--record` (s31) | pass 28 checks with `--record` (s24), top 29 with the levels check (s25) |

## ECO rounds

The ECO rounds of the 1.0 GHz revision (round e01) and of the grade (round
g01) on the base of run r04 are listed below. The start figures are the
flow's, the rounds' the sign-off's. The touched count is the frozen check's,
counted from the base, so the grade's count includes the 609 cells of the
1.0 GHz round.

| Revision | Round | Cause | WNS / TNS at SS | Hold at FF | Touched, from the base | SLVT | Equivalence | Run |
|---|---|---|---|---|---|---|---|---|
| 1.0 GHz | start, the base at 1.0 GHz | | +54.0 / 0 ps | +10.1 ps | | 19.34% | | r04 |
| 1.0 GHz | e01 | hold window of the clock crossings, 114 endpoints | +64.2 / 0 ps | +7.6 ps | 609 added, 0 removed, 0 resized, 0 moved (0.63%) | 19.22% | equal to the frozen RTL | r04, s23 |
| 1.1 GHz | start, the 1.0 GHz revision at 909 ps | | -37.0 / -11,034 ps, 729 endpoints | +10.1 ps | 609 added | 19.22% | | r04 |
| 1.1 GHz | g01 | setup of the normalizing multiply and the weight stages | +8.5 / 0 ps | +7.6 ps | 609 added, 0 removed, 1,825 resized, 158 moved (2.69%) | 20.32% | equal to the frozen RTL | r04, s27 |

The scripts of both rounds are those of the released revisions, run
unchanged. The figures of the rounds on the released base (151 cells added,
then 201 resized and 18 moved) are in runs e01 and g01.

## Build, test and sign-off

The main targets are listed below. Every target and its settings, among
them `THREADS` (8 by default), are given in [the release notes](doc/release.rst),
section 14.2.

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
| `make signoff` | every level from a clean checkout, all own checks and the whole sign-offs of all eight levels under the sign-off's release bars (`--release`) |
| `make signoff-released` | as `make signoff`, with whole sign-offs of the derivative's levels alone and the six revisions compared with release 1.6 |

`bash .ci/run` installs `make`, `pytest` and `numpy` and then runs `make ci`.
CI passed in 8 min 22 s on a clean clone of commit 4c194e2 with an empty
home folder, at a thread count of 4, alone on the machine, with 216 model
and check tests, and in 9 min 21 s on release 1.6 (commit bd0c52c) beside
the builds of its release run (run s30). The commits after 4c194e2 change
only documents.

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD,
KLayout, Verilator, Python 3 and the installed sign-off command `signoff`.
Only its `SIGNOFF PASS` counts as signed off. The tools for synthesis,
place and route, simulation and equivalence are given, with their versions
and steps, in [tools/README.rst](tools/README.rst).

## Status

The RTL of commit 963f187 repairs the input stage, which now keeps the
next stripe exact after a malformed one (specification, section 7). Every
level was laid out anew on it with the scripts of commit e60d640 (run
r04), the metal revision's patch was made anew with two timing edits on
its crossing from `axil_clk` (run m04), and each level's whole sign-off
ended in SIGNOFF PASS under the locked limits (runs s22 to s28 and s31).
The figures above come from those runs. Every own check passes (runs h01,
d05 and m04), and `signoff/pending` is empty. Release 1.6 is commit
bd0c52c. Its release run (run s30, `make signoff` in a clean clone at 8
threads, 2 h 2 min) built every level again from the committed files,
signed off all eight whole under the sign-off's release bars, each in
SIGNOFF PASS with its record check passing, and passed every own check
(183 of 183 on the six revisions, 30 of 30 on the hierarchy). The commits
after bd0c52c change only documents, run records and the reference of
`make signoff-released`, which now compares with release 1.6 and passed
on the release run's build (run s32). The metal patches of release 1.5 and of run m03, which the
new spare revision no longer takes, stay in `metal/release_1_5/` (run at
commit c369eea) and `metal/run_m03/` (run at commit 3785665), outside the
build and CI.

Closed:

- the specification, interface and review table, and the reference model
- the RTL with three passes and 16 macros, frozen at commit 963f187, and
  the testbench, whose nine runs pass in both simulators, with the errors
  run's malformed stripes, which fail on the input stage before the repair
- floorplan, power grid, scan, clock trees, routing and GDS of every level
  on the repaired RTL
- the 1.0 GHz revision by one ECO round and the 1.1 GHz grade by one more,
  each proved equal to the frozen RTL (runs r04, s23, s27)
- the compact derivative at 1.0 GHz in 78,625 um2 (runs r04, s26)
- the spare revision (runs r04, s28) and the metal revision of register
  revision 2 in five masks, with its patch generated anew on the new spare
  revision and two timing edits that give its crossings a window of
  64.0 ps with `clk` late and 60.0 ps with `axil_clk` late (runs m04,
  s31), and the patches, second design file and CI checks of register
  revision 2
- the four-pass derivative as a hierarchy, both levels signed off (runs
  s24, s25), and flat timing, budgets, IR sum, the pass views against
  flat timing and the other checks of the hierarchy (runs d04, d05)
- the hand-off views and SDC of all six revisions, the SDC written by the
  sign-off's timer and equal to the project's constraints to 0.00 ps
  (run h01), the integration notes and CI
- release 1.6 on commit bd0c52c, all eight levels signed off under the
  release bars from a clean checkout, with the routed DEFs' checksums in
  `runs/release_1.6.sha256` (run s30), and `make signoff-released`
  comparing with it (run s32)

Open:

- the grade's setup slack of +8.5 ps at SS (run s27), and the crossing
  windows narrower than the 1.0 GHz revision's 65.7 and 55.0 ps: the
  four-pass top's 38.5 and 49.4 ps (run d04), the compact derivative's
  13.3 and 43.4 ps, and the metal revision's 64.0 ps with `clk` late
  (run s31)
- the base's pins, which moved along their edges against release 1.5,
  so chip integration must take the new pin map (integration notes,
  section 4.2)

The other open items include the hardened pass's mutants at the bar, the
spare plan's reach, the unclocked spare flops, the DRC windows, three
undecided mutants, the random compare points of the rtl check, and the
run times of `make signoff` and CI. All of them are listed in
[the release notes](doc/release.rst), section 13.

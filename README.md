# rmsc: RGBW-to-Bayer remosaic engine

`rmsc` converts the raw output of a 50-Mpixel RGBW sensor into Bayer data for
the camera ISP of a phone application processor. It takes stripes of up to
2,048 pixels over AXI4-Stream at one pixel per clock, interpolates the white
plane, seeds and refines the colour residuals in three guided-filter passes,
and returns RGGB Bayer pixels with a fixed latency. It is implemented flat in
ASAP7 with 16 SRAM macros, at 960 MHz for the base revision and 1.0 GHz after
timing ECO on the routed base.

![Routed layout, run r03: 16 macros in a north and a south row, logic band between](runs/r03_routed.png)

## Targets and results

The targets of the specification against the measured results of the
routed base at 960 MHz. Each figure names the run that made it (records in
[runs/](runs/)) and the commit it was measured on. Run s02 is the whole
sign-off of the routed layout of run r03 (RTL b715ee3, flow 9ab5666).

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, base | 960 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | setup slack +96.3 ps at SS, hold +5.2 ps at FF | s02 | 9ab5666 |
| Endpoints failing at 1.000 ns | recorded for the ECO | 0 (WNS +43.9 ps) | r03 | 9ab5666 |
| Throughput | 0.996 pixels a clock or more within a stripe | 0.99659 | s02 | b715ee3 |
| Latency, 2,048 pixels, 3 passes | 10,325 clocks at most | 10,324 | s02 | b715ee3 |
| Size | about 50,000 cells, ceiling 100,000 | 85,951 cells at synthesis | r01 | 8a6b01b |
| SLVT share | 28% of cells at most | 17.7% of the routed cells | r03 | 9ab5666 |
| IR drop | 2.5% per rail at SS | 2.11% (13.3 mV), macros at 4 and 2 mW | s02 | 9ab5666 |
| Core | 1.4:1 at 50% utilization | 378 x 270 um, 50.6% at floorplan, 51.7% routed | r03 | 9ab5666 |
| Routing layers | signals on M1 to M7, one M7 track in three kept free | no signal shape on the 1,992 reserved tracks | r03 | 9ab5666 |
| Port budgets | 420 ps in, 480 ps out, 950 ps AXI4-Lite, at both revisions | met in the sign-off's port and slack checks | s02 | 9ab5666 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches | s02 | b715ee3 |
| Mutants | 85% of 30 and 70% of 20 in control | 96.7% of all, 90% in control | s02 | b715ee3 |
| Core clock, ECO | 1.0 GHz | not started | | |
| Sign-off | SIGNOFF PASS at both revisions | SIGNOFF PASS at 960 MHz; the 1.0 GHz revision is not built | s02 | 9ab5666 |

## Status

The base revision at 960 MHz is signed off: the whole sign-off of run s02
on the routed layout of commit 9ab5666 (RTL frozen at b715ee3) ended in
SIGNOFF PASS, with 28 checks passed in both modes at the slow, typical and
fast corners, and the project's own checks (scan shift through all 16
chains, four-state reset simulation of the RTL and both netlists, SLVT
share, utilization, clock spread, reserved M7 tracks) pass on it.
`signoff/pending` is empty.

Closed: the specification, interface and review table; the reference
model; the RTL with three passes and 16 macros, frozen at commit b715ee3;
the testbench, whose nine runs pass in both simulators; floorplan, power
grid, scan, clock trees, routing, GDS and the whole sign-off at 960 MHz;
CI, which passed on a clean clone in 15 minutes; and `make signoff` from a
clean checkout (run s03), which rebuilt the layout with every sign-off
figure equal to run s02.

Open: the 1.0 GHz revision, its ECO scripts, `signoff/rmsc_eco.toml` and its
sign-off have not been started; the routed base has no endpoint failing at
1.000 ns (run r03), so its rounds start from a clean base. The hand-off
Liberty views are timing models written by the layout tool from the routed
block; they have not been checked against the block's own timing. M8 runs only
over the macros, and the rows are fed from the M9 straps (specification,
section 11.3). The block is 86,000 cells against the plan's 50,000, because a
pass is 26,000 cells and not the estimated 12,000 (specification, section 12).
DRC is judged by the sign-off on 219 of the die's 1,092 windows of 10 um, as
it draws them. The macros are black boxes in DRC and LVS, and every figure
that rests on their typical-only timing and power views is an estimate.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and simulation models |
| `model/` | bit-exact Python reference model |
| `tests/` | model tests, generated test vectors (`tests/cases`), own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement and later stages, one Tcl script a stage |
| `tools/` | tool-specific scripts and make include, with the tool versions |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, review, integration notes |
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
| `make picture` | pictures of the placed layout |
| `make final` | clock trees, routing, final timing, GDS and the routed picture |
| `make views` | hand-off views in `build/flow/views`: LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, GDS |
| `make own-checks` | the project's own checks on the routed layout |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off and the own checks |
| `make bench` | every testbench run in both simulators |
| `make ci` | the CI set: sign-off design, bench and mutant checks, model and check tests, the flow through global placement with its equivalence proof, the early sign-off and the floorplan target check |
| `bash .ci/run` | installs what CI needs, then runs `make ci` |

`build/` may be a link to a folder outside the checkout. Test vectors are
made by `python3 tests/cases/generate.py` from the model and are committed.

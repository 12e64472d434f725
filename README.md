# rmsc: RGBW-to-Bayer remosaic engine

`rmsc` converts the raw output of a 50-Mpixel RGBW sensor into Bayer data for
the camera ISP of a phone application processor. It takes stripes of up to
2,048 pixels over AXI4-Stream at one pixel per clock, interpolates the white
plane, seeds and refines the colour residuals in three guided-filter passes,
and returns RGGB Bayer pixels with a fixed latency. It is implemented flat in
ASAP7 with 16 SRAM macros, at 960 MHz for the base revision and 1.0 GHz after
timing ECO on the routed base.

![Placed layout, run r01: macro rows north and south, logic band between](runs/r01_placed.png)

## Targets and results

The targets of the specification against the measured results. Each figure
names the run that made it (records in [runs/](runs/)) and the commit of the
design it was measured on.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, base | 960 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | placed WNS +20.2 ps, ideal clocks | r01 | 8a6b01b |
| Throughput | 0.996 pixels a clock or more within a stripe | 0.99659 | b01 | b715ee3 |
| Latency, 2,048 pixels, 3 passes | 10,325 clocks at most | 10,324 | b01 | b715ee3 |
| Size | about 50,000 cells, ceiling 100,000 | 85,951 cells at synthesis | r01 | 8a6b01b |
| SLVT share | 28% of cells at most | 13.6% at synthesis, 8.8% placed | r01 | 8a6b01b |
| Core | 1.4:1 at 50% utilization | 378 x 270 um, 50.6% at floorplan | r01 | 8a6b01b |
| Routing layers | signals on M1 to M7, one M7 track in three reserved | 1,992 of 5,974 M7 tracks reserved | r01 | 8a6b01b |
| Mutants | 85% of 30 and 70% of 20 in control | 47 of 50 caught | b01 | b715ee3 |
| IR drop | 2.5% per rail at SS | not run | | |
| Core clock, ECO | 1.0 GHz | not run | | |
| Sign-off | SIGNOFF PASS | not run | | |

## Status

The block is not signed off. The figures above come from commit 8a6b01b
(RTL, synthesis and placement) and commit b715ee3 (testbench and mutants).

Closed: the specification, interface and review table; the reference model
and its tests; the full RTL with three passes and 16 macros; the testbench,
whose nine runs pass in both simulators; the sign-off's design, bench and
mutant checks; synthesis, floorplan, power grid, scan insertion and
placement with placed timing at 960 MHz; the equivalence proof of the
placed netlist; the early sign-off of the constraints; and CI.

Open: clock trees, routing, GDS and the whole sign-off in both modes
(`signoff/pending` lists each item with its reason); the IR-drop figure,
because M8 runs only over the macros; the 1.0 GHz ECO. The block is 86,000
cells against the plan's 50,000, because a pass is 26,000 cells and not the
estimated 12,000 (specification, section 12).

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
| `make bench` | every testbench run in both simulators |
| `make ci` | the CI set: sign-off design, bench and mutant checks, model and check tests, the flow through global placement with its equivalence proof, the early sign-off and the floorplan target check |
| `bash .ci/run` | installs what CI needs, then runs `make ci` |

`build/` may be a link to a folder outside the checkout. Test vectors are
made by `python3 tests/cases/generate.py` from the model and are committed.

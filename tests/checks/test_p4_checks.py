# ===========================================================================
# test_p4_checks.py: the four-pass derivative's own checks on small inputs
# ===========================================================================

import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
P4 = ROOT / "p4"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(P4 / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True)
    results = re.findall(r"^RESULT (\S+) (\S+) (\S+) (PASS|FAIL)$", result.stdout, re.M)
    return result, results


def verdicts(results):
    return {key: verdict for key, _, _, verdict in results}


# ================================================================ assembled M7 tracks

M7_LEF = """LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.032 ;
END M7
"""

TOP_DEF = """VERSION 5.8 ;
DESIGN rmsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
TRACKS X 16 DO 62 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
{passes}END COMPONENTS
NETS 1 ;
    - join ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M7 ( 272 100 ) ( * 300 ) ;
END NETS
END DESIGN
"""

PASS_DEF = """VERSION 5.8 ;
DESIGN rmsc_p4_pass ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900 1500 ) ;
TRACKS X 16 DO 14 STEP 64 LAYER M7 ;
NETS 1 ;
    - inner ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED M7 ( {x} 100 ) ( * 900 ) ;
END NETS
END DESIGN
"""


def assembled(tmp_path, offset=0, inner_x=80):
    places = "".join(f"    - g_pass[{index}].u_pass rmsc_p4_pass + FIXED ( {960 * index + offset} 100 ) N ;\n"
                     for index in range(4))
    (tmp_path / "tech.lef").write_text(M7_LEF)
    (tmp_path / "top.def").write_text(TOP_DEF.format(passes=places))
    (tmp_path / "pass.def").write_text(PASS_DEF.format(x=inner_x))
    return run("m7_assembled.py", tmp_path / "top.def", tmp_path / "pass.def", "--tech-lef", tmp_path / "tech.lef")


def test_m7_assembled_passes_on_aligned_free_passes(tmp_path):
    result, results = assembled(tmp_path)
    assert verdicts(results) == {"m7_assembled_grid": "PASS", "m7_assembled": "PASS"}, result.stdout


def test_m7_assembled_fails_on_a_pass_off_the_track_grid(tmp_path):
    result, results = assembled(tmp_path, offset=64)
    assert verdicts(results)["m7_assembled_grid"] == "FAIL", result.stdout
    assert result.returncode == 1


def test_m7_assembled_fails_on_a_pass_wire_on_a_reserved_track(tmp_path):
    result, results = assembled(tmp_path, inner_x=16)
    assert verdicts(results) == {"m7_assembled_grid": "PASS", "m7_assembled": "FAIL"}, result.stdout
    assert "g_pass[0].u_pass inner" in result.stdout


def test_m7_assembled_fails_on_a_top_without_its_passes(tmp_path):
    (tmp_path / "tech.lef").write_text(M7_LEF)
    (tmp_path / "top.def").write_text(TOP_DEF.format(passes=""))
    (tmp_path / "pass.def").write_text(PASS_DEF.format(x=80))
    result, results = run("m7_assembled.py", tmp_path / "top.def", tmp_path / "pass.def",
                          "--tech-lef", tmp_path / "tech.lef")
    assert results and results[0][3] == "FAIL", result.stdout


# ================================================================ abstract M9

ABSTRACT = """VERSION 5.8 ;
MACRO rmsc_p4_pass
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 0 2.6 30 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER {vss_layer} ;
        RECT  6 0 7.6 30 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 30 ;
    LAYER M9 ;
     RECT  0 0 20 30 ;
  END
END rmsc_p4_pass
"""

ABSTRACT_DEF = """VERSION 5.8 ;
DESIGN rmsc_p4_pass ;
NETS 1 ;
    - data ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED {layer} ( 100 100 ) ( * 300 ) ;
END NETS
END DESIGN
"""


def test_abstract_m9_drops_the_obstruction(tmp_path):
    (tmp_path / "in.lef").write_text(ABSTRACT.format(vss_layer="M9"))
    (tmp_path / "in.def").write_text(ABSTRACT_DEF.format(layer="M7"))
    result = subprocess.run([sys.executable, str(P4 / "abstract_m9.py"), tmp_path / "in.lef", tmp_path / "in.def",
                             tmp_path / "out.lef"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    obstruction = (tmp_path / "out.lef").read_text().split("OBS")[1]
    assert "LAYER M1" in obstruction and "M9" not in obstruction


def test_abstract_m9_refuses_signal_wiring_on_m9(tmp_path):
    (tmp_path / "in.lef").write_text(ABSTRACT.format(vss_layer="M9"))
    (tmp_path / "in.def").write_text(ABSTRACT_DEF.format(layer="M9"))
    result = subprocess.run([sys.executable, str(P4 / "abstract_m9.py"), tmp_path / "in.lef", tmp_path / "in.def",
                             tmp_path / "out.lef"], capture_output=True, text=True)
    assert result.returncode == 1 and "signal nets have M9 wiring" in result.stdout
    assert not (tmp_path / "out.lef").exists()


def test_abstract_m9_refuses_a_supply_without_an_m9_strap(tmp_path):
    (tmp_path / "in.lef").write_text(ABSTRACT.format(vss_layer="M8"))
    (tmp_path / "in.def").write_text(ABSTRACT_DEF.format(layer="M7"))
    result = subprocess.run([sys.executable, str(P4 / "abstract_m9.py"), tmp_path / "in.lef", tmp_path / "in.def",
                             tmp_path / "out.lef"], capture_output=True, text=True)
    assert result.returncode == 1 and "pin VSS has no M9 strap" in result.stdout


# ================================================================ IR sum

def ir_case(tmp_path, vdd_pass, vss_pass, block_pct=1.62, with_passes=True):
    folder = tmp_path / "ir"
    folder.mkdir()
    for net, value, other in (("VDD", vdd_pass, 0.6295), ("VSS", vss_pass, 0.0005)):
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage",
                f"u_cell,{net},M1,1.0,1.0,{other}"]
        if with_passes:
            rows += [f"g_pass\\[{index}\\].u_pass,{net},M1,99.0,159.0,{value}" for index in range(4)]
        (folder / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"verdict": "PASS", "figures": {"ir_drop_pct": block_pct}}))
    return run("ir_sum.py", folder, report)


def test_ir_sum_passes_within_both_shares(tmp_path):
    result, results = ir_case(tmp_path, 0.62999, 0.00001)
    assert verdicts(results) == {"ir_top_at_passes": "PASS", "ir_sum": "PASS"}, result.stdout


def test_ir_sum_fails_on_a_top_drop_over_its_share(tmp_path):
    result, results = ir_case(tmp_path, 0.6280, 0.00001)
    assert verdicts(results) == {"ir_top_at_passes": "FAIL", "ir_sum": "PASS"}, result.stdout
    assert result.returncode == 1


def test_ir_sum_fails_on_a_sum_over_the_limit(tmp_path):
    result, results = ir_case(tmp_path, 0.62999, 0.0012, block_pct=2.4)
    assert verdicts(results) == {"ir_top_at_passes": "PASS", "ir_sum": "FAIL"}, result.stdout


def test_ir_sum_fails_without_pass_pins(tmp_path):
    result, results = ir_case(tmp_path, 0.62999, 0.00001, with_passes=False)
    assert verdicts(results) == {"ir_top_at_passes": "FAIL", "ir_sum": "FAIL"}, result.stdout


# ================================================================ flattening

BLOCK_NETLIST = """module rmsc_p4_pass (clk,
    in_data,
    out_data);
 input clk;
 input [1:0] in_data;
 output [1:0] out_data;

 wire _01_;
 DFFHQNx1_ASAP7_75t_L \\q[0]$_DFF_P_  (.QN(_01_),
    .CLK(clk),
    .D(in_data[0]));
 INVx1_ASAP7_75t_L _02_ (.A(_01_),
    .Y(out_data[0]));
 BUFx2_ASAP7_75t_L _03_ (.A(in_data[1]),
    .Y(out_data[1]));
endmodule
"""

TOP_NETLIST = """module rmsc (clk,
    a,
    y);
 input clk;
 input [1:0] a;
 output [1:0] y;

 wire [1:0] mid;
{passes}endmodule
"""


def flatten_case(tmp_path, width=1):
    passes = ""
    for index in range(4):
        source = "a" if index == 0 else f"w{index}"
        sink = "y" if index == 3 else f"w{index + 1}"
        passes += (f" rmsc_p4_pass \\g_pass[{index}].u_pass  (.clk(clk),\n"
                   f"    .in_data({{{source}[{width}:0]}}),\n    .out_data({sink}[1:0]));\n")
    wires = "".join(f" wire [1:0] w{index};\n" for index in range(1, 4))
    (tmp_path / "top.v").write_text(TOP_NETLIST.format(passes=wires + passes))
    (tmp_path / "pass.v").write_text(BLOCK_NETLIST)
    return subprocess.run([sys.executable, str(P4 / "flatten.py"), tmp_path / "top.v", tmp_path / "pass.v",
                           tmp_path / "flat.v"], capture_output=True, text=True)


def test_flatten_puts_each_pass_in_place(tmp_path):
    result = flatten_case(tmp_path)
    assert result.returncode == 0, result.stdout
    flat = (tmp_path / "flat.v").read_text()
    assert "rmsc_p4_pass" not in flat
    assert flat.count("DFFHQNx1_ASAP7_75t_L") == 4
    assert re.search(r"\\g_pass\[2\]\.u_pass\.q\[0\]\$_DFF_P_ +\(.*\.D\(w2\[0\]\)", flat)
    assert re.search(r"\\g_pass\[3\]\.u_pass\._02_ +\(.*\.Y\(y\[0\]\)", flat)
    assert ".A(\\g_pass[0].u_pass._01_ )" in flat


def test_flatten_refuses_a_connection_of_another_width(tmp_path):
    result = flatten_case(tmp_path, width=2)
    assert result.returncode == 1 and "joins 3 bits to 2" in result.stdout


# ================================================================ figures over both levels

LEVEL_LEF = """SITE asap7sc7p5t
  SIZE 1 BY 1 ;
END asap7sc7p5t
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1 BY 1 ;
END INVx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1 BY 1 ;
END INVx1_ASAP7_75t_SL
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 2 BY 1 ;
END SDFHx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 1 BY 1 ;
END TAPCELL_ASAP7_75t_L
MACRO fakeram7_256x256
  CLASS BLOCK ;
  SIZE 2 BY 2 ;
END fakeram7_256x256
MACRO rmsc_p4_pass
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END rmsc_p4_pass
"""


def level_def(name, rows, components):
    lines = [f"    - c{index} {master} + PLACED ( {index} 0 ) N ;" for index, master in enumerate(components)]
    return (f"VERSION 5.8 ;\nDESIGN {name} ;\nUNITS DISTANCE MICRONS 1000 ;\n{rows}\n"
            f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n")


def level_case(tmp_path, pass_slvt=1, pass_lengths=None):
    top = ["rmsc_p4_pass"] * 4 + ["INVx1_ASAP7_75t_L"] * 6 + ["SDFHx1_ASAP7_75t_L"] * 32 + ["TAPCELL_ASAP7_75t_L"]
    block = (["INVx1_ASAP7_75t_SL"] * pass_slvt + ["INVx1_ASAP7_75t_L"] * (10 - pass_slvt)
             + ["SDFHx1_ASAP7_75t_L"] * 16 + ["fakeram7_256x256"] * 4)
    (tmp_path / "cells.lef").write_text(LEVEL_LEF)
    (tmp_path / "top.def").write_text(level_def("rmsc", "ROW row_0 asap7sc7p5t 0 0 N DO 100 BY 100 STEP 1000 1000 ;", top))
    (tmp_path / "pass.def").write_text(level_def("rmsc_p4_pass", "ROW row_0 asap7sc7p5t 0 0 N DO 10 BY 10 STEP 1000 1000 ;",
                                                 block))
    lengths = pass_lengths or [1] * 16
    (tmp_path / "top_chains.txt").write_text("chain  east_flops west_flops\n"
                                             + "".join(f"{index} 1 1\n" for index in range(16)))
    (tmp_path / "pass_chains.txt").write_text("chain  domain     flops  first  last\n"
                                              + "".join(f"{index} clk {length} a b\n" for index, length in enumerate(lengths)))
    return run("level_figures.py", tmp_path / "top.def", tmp_path / "pass.def", "--pass-lef", tmp_path / "cells.lef",
               "--top-chains", tmp_path / "top_chains.txt", "--pass-chains", tmp_path / "pass_chains.txt",
               "--lef", tmp_path / "cells.lef")


def test_level_figures_pass_on_balanced_levels(tmp_path):
    result, results = level_case(tmp_path)
    assert verdicts(results) == {"levels_utilization": "PASS", "levels_slvt_share": "PASS",
                                 "levels_scan_chains": "PASS"}, result.stdout
    assert "utilization_pct=3.03" in result.stdout


def test_level_figures_fail_on_a_pass_over_the_slvt_cap(tmp_path):
    result, results = level_case(tmp_path, pass_slvt=10)
    assert verdicts(results)["levels_slvt_share"] == "FAIL", result.stdout


def test_level_figures_fail_on_a_flop_left_off_the_chains(tmp_path):
    result, results = level_case(tmp_path, pass_lengths=[1] * 15 + [0])
    assert verdicts(results)["levels_scan_chains"] == "FAIL", result.stdout

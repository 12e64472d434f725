# ===========================================================================
# test_own_checks.py: each own check passes and fails on small inputs
# ===========================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"


def simulator_environment():
    """The simulator commands, from the environment or else from the tools folder."""
    environment = dict(os.environ)
    for variable in ("NETLIST_SIMULATOR", "RTL_SIMULATOR"):
        if environment.get(variable):
            continue
        found = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/sim.mk",
                                f"--eval=show: ; @echo $({variable})", "show"],
                               cwd=ROOT, capture_output=True, text=True)
        environment[variable] = found.stdout.strip()
        assert environment[variable], f"{variable} is neither set nor given by tools/sim.mk"
    return environment


def run(script, *arguments, environment=None):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, env=environment)
    results = re.findall(r"^RESULT (\S+) (\S+) (\S+) (PASS|FAIL)$", result.stdout, re.M)
    assert results, result.stdout + result.stderr
    return result, results


def verdicts(results):
    return {key: verdict for key, _, _, verdict in results}


# ================================================================ scan shift

SCAN_PORTS = """module rmsc (clk, axil_clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input axil_clk;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;
"""


def scan_netlist(lengths, inverted=(12,)):
    """Sixteen chains of scan flops, escaped names included, as placement leaves them."""
    lines = [SCAN_PORTS]
    names = {}
    for chain, length in enumerate(lengths):
        clock = "axil_clk" if chain == 13 else "clk"
        previous = f"scan_in[{chain}]"
        names[chain] = []
        for position in range(length):
            name = f"\\u_unit{chain}.flop[{position}]$_DFF_P_ "
            output = f"\\u_unit{chain}._q{position}_ "
            lines.append(f" SDFHx1_ASAP7_75t_L {name} (.CLK({clock}),\n    .D(1'b0),\n    .QN({output}),\n"
                         f"    .SE(scan_en),\n    .SI({previous}));")
            previous = output
            names[chain].append(name.strip()[1:])
        if chain in inverted:
            lines.append(f" INVx1_ASAP7_75t_SL hold_inverter{chain} (.A({previous}), .Y(inverted{chain}));")
            previous = f"inverted{chain}"
        lines.append(f" BUFx2_ASAP7_75t_L scan_out_buffer{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", names


def chain_report(lengths, names):
    rows = ["chain  domain     flops  first  last"]
    for chain, length in enumerate(lengths):
        domain = "axil_clk" if chain == 13 else "clk"
        rows.append(f"{chain:<6} {domain:<9} {length:>6}  {names[chain][0]}  {names[chain][-1]}")
    return "\n".join(rows) + "\n"


@pytest.fixture(scope="module")
def scan_case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("scan")
    lengths = [5 + chain % 4 for chain in range(16)]
    netlist, names = scan_netlist(lengths)
    (folder / "good.v").write_text(netlist)
    (folder / "chains.txt").write_text(chain_report(lengths, names))
    return folder, netlist, lengths


def test_scan_shift_passes_on_good_chains(scan_case):
    folder, _, _ = scan_case
    result, results = run("scan_shift.py", folder / "good.v", "--chains", folder / "chains.txt",
                          "--out", folder / "good", environment=simulator_environment())
    assert verdicts(results) == {"scan_shift": "PASS"}, result.stdout
    assert result.returncode == 0


def test_scan_shift_fails_on_a_cut_chain(scan_case):
    folder, netlist, _ = scan_case
    cut = netlist.replace(".SI(\\u_unit4._q2_ )", ".SI(1'b0)")
    assert cut != netlist
    (folder / "cut.v").write_text(cut)
    result, results = run("scan_shift.py", folder / "cut.v", "--chains", folder / "chains.txt",
                          "--out", folder / "cut", environment=simulator_environment())
    assert results[0][1] == "failing_chains=1" and results[0][3] == "FAIL", result.stdout
    assert re.search(r"^4 .*FAIL.*output does not follow scan_in\[4\]", result.stdout, re.M)
    assert result.returncode == 1


def test_scan_shift_fails_on_flops_swapped_between_chains(scan_case):
    folder, netlist, _ = scan_case
    first, second = ".SI(\\u_unit2._q1_ )", ".SI(\\u_unit9._q3_ )"
    swapped = netlist.replace(first, "@").replace(second, first).replace("@", second)
    (folder / "swapped.v").write_text(swapped)
    result, results = run("scan_shift.py", folder / "swapped.v", "--chains", folder / "chains.txt",
                          "--out", folder / "swapped", environment=simulator_environment())
    assert results[0][1] == "failing_chains=2" and results[0][3] == "FAIL", result.stdout
    for chain in (2, 9):
        assert re.search(rf"^{chain} .*FAIL.*output does not follow scan_in\[{chain}\]", result.stdout, re.M)


def test_scan_shift_fails_without_a_simulator(scan_case):
    folder, _, _ = scan_case
    environment = dict(os.environ, NETLIST_SIMULATOR="")
    result, results = run("scan_shift.py", folder / "good.v", "--chains", folder / "chains.txt",
                          "--out", folder / "none", environment=environment)
    assert results[0][3] == "FAIL" and result.returncode == 1


# ================================================================ reset

def test_reset_passes_on_the_rtl(tmp_path):
    result, results = run("reset_unknowns.py", "rtl", "--out", tmp_path, environment=simulator_environment())
    assert verdicts(results) == {"reset_unknowns_rtl": "PASS"}, result.stdout


def test_reset_fails_when_a_control_register_loses_its_reset(tmp_path):
    source = (ROOT / "rtl" / "rmsc_regfile.sv").read_text()
    broken = re.sub(r"^\s*rvalid_q\s*<= 1'b0;\n", "", source, count=1, flags=re.M)
    assert broken != source
    copy = tmp_path / "rmsc_regfile.sv"
    copy.write_text(broken)
    result, results = run("reset_unknowns.py", "rtl", "--replace", copy, "--out", tmp_path / "run",
                          environment=simulator_environment())
    assert verdicts(results) == {"reset_unknowns_rtl": "FAIL"}, result.stdout
    assert "s_axil_rvalid unknown" in result.stdout
    assert result.returncode == 1


# ================================================================ SLVT share

def cell_netlist(slvt, lvt, fill_slvt=0):
    lines = ["module rmsc (a, y);", " input a;", " output y;"]
    masters = ["INVx1_ASAP7_75t_SL"] * slvt + ["INVx1_ASAP7_75t_L"] * lvt
    for index, master in enumerate(masters):
        lines.append(f" {master} \\u_cell[{index}]  (.A(a), .Y(y));")
    for index in range(fill_slvt):
        lines.append(f" DECAPx10_ASAP7_75t_SL fill_{index} ();")
    lines.append(" fakeram_256x128 u_ram (.clk(a));")
    return "\n".join(lines) + "\nendmodule\n"


def test_slvt_share_under_the_limit_passes(tmp_path):
    netlist = tmp_path / "good.v"
    netlist.write_text(cell_netlist(slvt=27, lvt=73, fill_slvt=50))
    result, results = run("slvt_share.py", netlist)
    assert results == [("slvt_share", "slvt_pct=27.00", "28", "PASS")], result.stdout


def test_slvt_share_over_the_limit_fails(tmp_path):
    netlist = tmp_path / "heavy.v"
    netlist.write_text(cell_netlist(slvt=29, lvt=71))
    result, results = run("slvt_share.py", netlist)
    assert results == [("slvt_share", "slvt_pct=29.00", "28", "FAIL")], result.stdout
    assert result.returncode == 1


# ================================================================ utilization

UTILIZATION_LEF = """SITE core
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END core
MACRO CELLx1
  CLASS CORE ;
  SIZE 2.0 BY 1.0 ;
END CELLx1
MACRO FILLERx1
  CLASS CORE SPACER ;
  SIZE 1.0 BY 1.0 ;
END FILLERx1
MACRO RAM
  CLASS BLOCK ;
  SIZE 4.0 BY 5.0 ;
END RAM
"""


def utilization_def(cells):
    rows = "\n".join(f"ROW ROW_{row} core 0 {row * 1000} N DO 10 BY 1 STEP 1000 0 ;" for row in range(10))
    components = [f"- c{index} CELLx1 + PLACED ( {2000 * (index % 5)} {1000 * (index // 5)} ) N ;"
                  for index in range(cells)]
    components.append("- ram RAM + FIXED ( 6000 5000 ) N ;")
    components += [f"- f{index} FILLERx1 + PLACED ( 0 9000 ) N ;" for index in range(30)]
    return (f"VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
            f"{rows}\nCOMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")


def test_utilization_reports_the_placed_core(tmp_path):
    (tmp_path / "cells.lef").write_text(UTILIZATION_LEF)
    (tmp_path / "placed.def").write_text(utilization_def(cells=20))
    result, results = run("utilization.py", tmp_path / "placed.def", "--lef", tmp_path / "cells.lef")
    assert results == [("utilization_placed", "utilization_pct=60.00", "70", "PASS")], result.stdout


def test_utilization_over_the_bound_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(UTILIZATION_LEF)
    (tmp_path / "full.def").write_text(utilization_def(cells=30))
    result, results = run("utilization.py", tmp_path / "full.def", "--lef", tmp_path / "cells.lef")
    assert results == [("utilization_full", "utilization_pct=80.00", "70", "FAIL")], result.stdout


def test_utilization_of_an_unreadable_def_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(UTILIZATION_LEF)
    (tmp_path / "broken.def").write_text(utilization_def(cells=20).replace("CELLx1", "CELLx9", 1))
    result, results = run("utilization.py", tmp_path / "broken.def", "--lef", tmp_path / "cells.lef")
    assert results[0][3] == "FAIL" and "CELLx9" in result.stdout


# ================================================================ clock spread

CLOCK_REPORT = """Clock trees, arrival at register clock pins (ps)

clock     corner     sinks       min      mean       max    spread  slew_max
clk       slow       14743     {clk_low:.1f}     264.4     289.8      35.7         -
clk       typical    14743     192.8     203.6     222.7      29.9      32.0
clk       fast       14743     158.7     169.7     185.9      27.2         -
clock     corner     sinks       min      mean       max    spread  slew_max
axil_clk  slow         202     237.9     238.8     239.9       2.0         -
axil_clk  typical      202     175.5     176.2     177.5       2.0      18.4
axil_clk  fast         202     138.4     139.3     140.8       2.4         -

Macro clock pins

corner    macros       min      mean       max
slow          16     263.9     279.8     289.8
typical       16     198.3     214.1     222.7
fast          16     161.7     177.4     185.9

Mean arrival of clk less that of axil_clk

slow          25.6
typical       27.4
fast          30.4

Port registers, largest distance from the mean arrival
"""


def test_clock_spread_within_the_limit_passes(tmp_path):
    report = tmp_path / "clocks.txt"
    report.write_text(CLOCK_REPORT.format(clk_low=254.1))
    result, results = run("clock_spread.py", report)
    assert results == [("clock_spread", "worst_slow_ps=51.9", "60", "PASS")], result.stdout


def test_clock_spread_of_a_skewed_tree_fails(tmp_path):
    report = tmp_path / "clocks.txt"
    report.write_text(CLOCK_REPORT.format(clk_low=214.1))
    result, results = run("clock_spread.py", report)
    assert results == [("clock_spread", "worst_slow_ps=75.7", "60", "FAIL")], result.stdout
    assert re.search(r"clk spread\s+75.7 ps, limit 60 ps  FAIL", result.stdout)


def test_clock_spread_of_an_incomplete_report_fails(tmp_path):
    report = tmp_path / "clocks.txt"
    report.write_text(CLOCK_REPORT.format(clk_low=254.1).replace("axil_clk  fast", "axil_clk  hot"))
    result, results = run("clock_spread.py", report)
    assert results[0][3] == "FAIL" and "axil_clk at fast" in result.stdout


# ================================================================ M7 tracks

M7_LEF = """LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.032 ;
END M7
VIA VIA67 Default
  LAYER M6 ;
 RECT -0.027 -0.016 0.027 0.016 ;
  LAYER M7 ;
 RECT -0.016 -0.027 0.016 0.027 ;
END VIA67
"""

M7_DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
TRACKS X 16 DO 31 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;
NETS 2 ;
    - data ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M6 ( 80 400 ) ( {x} * )
      NEW M7 ( {x} 400 ) ( * 900 )
      NEW M6 ( {x} 400 ) VIA67
      NEW M6 ( {via} 900 ) VIA67 ;
    - other ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED M7 ( 464 100 ) ( * 300 ) ;
END NETS
END DESIGN
"""


def test_m7_free_passes_on_free_tracks(tmp_path):
    (tmp_path / "tech.lef").write_text(M7_LEF)
    (tmp_path / "free.def").write_text(M7_DEF.format(x=272, via=272))
    result, results = run("m7_free.py", tmp_path / "free.def", "--tech-lef", tmp_path / "tech.lef")
    assert results == [("m7_free", "shapes_on_reserved=0", "0", "PASS")], result.stdout
    assert re.search(r"M7 tracks reserved\s+11 ", result.stdout)


def test_m7_free_fails_on_a_wire_moved_onto_a_reserved_track(tmp_path):
    (tmp_path / "tech.lef").write_text(M7_LEF)
    (tmp_path / "moved.def").write_text(M7_DEF.format(x=208, via=272))
    result, results = run("m7_free.py", tmp_path / "moved.def", "--tech-lef", tmp_path / "tech.lef")
    assert results == [("m7_free", "shapes_on_reserved=2", "0", "FAIL")], result.stdout
    assert result.returncode == 1


def test_m7_free_fails_on_a_via_on_a_reserved_track(tmp_path):
    (tmp_path / "tech.lef").write_text(M7_LEF)
    (tmp_path / "via.def").write_text(M7_DEF.format(x=272, via=400))
    result, results = run("m7_free.py", tmp_path / "via.def", "--tech-lef", tmp_path / "tech.lef")
    assert results == [("m7_free", "shapes_on_reserved=1", "0", "FAIL")], result.stdout


def test_m7_free_fails_without_tracks(tmp_path):
    (tmp_path / "tech.lef").write_text(M7_LEF)
    (tmp_path / "bare.def").write_text(re.sub(r"TRACKS X .*\n", "", M7_DEF.format(x=272, via=272)))
    result, results = run("m7_free.py", tmp_path / "bare.def", "--tech-lef", tmp_path / "tech.lef")
    assert results[0][3] == "FAIL"


def spare_netlist(netlist, used):
    """The scan netlist with one spare flop tied off, its output open or in use."""
    output = "spare_q" if used else ""
    spare = (f" SDFHx1_ASAP7_75t_L spare_c01_flop0 (.CLK(spare_c01_tie),\n    .D(spare_c01_tie),\n"
             f"    .QN({output}),\n    .SE(spare_c01_tie),\n    .SI(spare_c01_tie));\n"
             " TIELOx1_ASAP7_75t_L spare_c01_tie0 (.L(spare_c01_tie));\n")
    if used:
        spare += " INVx1_ASAP7_75t_L spare_load (.A(spare_q), .Y(spare_q_n));\n"
    return netlist.replace("endmodule", spare + "endmodule")


def test_scan_shift_leaves_an_open_spare_flop_off_the_chains(scan_case):
    folder, netlist, _ = scan_case
    (folder / "spare.v").write_text(spare_netlist(netlist, used=False))
    result, results = run("scan_shift.py", folder / "spare.v", "--chains", folder / "chains.txt",
                          "--spares", "spare_", "--out", folder / "spare", environment=simulator_environment())
    assert verdicts(results) == {"scan_shift": "PASS"}, result.stdout
    assert "1 spare flops with every output open" in result.stdout


def test_scan_shift_fails_on_a_spare_flop_without_the_option(scan_case):
    folder, netlist, _ = scan_case
    (folder / "spare_plain.v").write_text(spare_netlist(netlist, used=False))
    result, results = run("scan_shift.py", folder / "spare_plain.v", "--chains", folder / "chains.txt",
                          "--out", folder / "spare_plain", environment=simulator_environment())
    assert results[0][3] == "FAIL" and "1 scan flops are on no chain" in result.stdout


def test_scan_shift_fails_on_a_spare_flop_in_use(scan_case):
    folder, netlist, _ = scan_case
    (folder / "spare_used.v").write_text(spare_netlist(netlist, used=True))
    result, results = run("scan_shift.py", folder / "spare_used.v", "--chains", folder / "chains.txt",
                          "--spares", "spare_", "--out", folder / "spare_used", environment=simulator_environment())
    assert results[0][3] == "FAIL" and "1 spare flops drive a net" in result.stdout

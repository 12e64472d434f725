# ===========================================================================
# test_views.py: hand-off view checks on small doctored inputs
# ===========================================================================

import gzip
import os
import subprocess
import sys
from pathlib import Path


ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "flow"))

import abstract_m7  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def run(script, *arguments):
    done = subprocess.run([sys.executable, str(ROOT / script), *map(str, arguments)], capture_output=True, text=True)
    results = [line for line in done.stdout.splitlines() if line.startswith("RESULT ")]
    return done.returncode, results, done.stdout


# ================================================================ abstract

TECH = """LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M7
"""

SETTINGS = "export PIN_LAYER_HOR = M4\nexport PIN_LAYER_VER = M5\n"


def layout(folder):
    """A 1.92 x 1 um die with 30 M7 tracks and one M7 wire on the second track."""
    (folder / "tech.lef").write_text(TECH)
    (folder / "settings.mk").write_text(SETTINGS)
    (folder / "block.def").write_text(
        "VERSION 5.8 ;\nDESIGN rmsc ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1920 1000 ) ;\n"
        "TRACKS X 16 DO 30 STEP 64 LAYER M7 ;\n"
        "NETS 1 ;\n- n1 ( PIN s_axis_tvalid ) + ROUTED M7 ( 80 100 ) ( 80 900 ) ;\nEND NETS\nEND DESIGN\n")
    reserved = list(range(16, 16 + 30 * 64, 192))
    return [(low / 1000, 0, high / 1000, 1) for low, high in abstract_m7.strips(reserved, (0, 0, 1920, 1000), 48)]


def abstract(folder, strips, pins=None):
    pins = pins or [("s_axis_tvalid", "M4", (0, 0.5, 0.084, 0.524)), ("m_axis_tvalid", "M4", (1.836, 0.5, 1.92, 0.524)),
                    ("s_axil_awvalid", "M5", (0.5, 0.916, 0.524, 1.0)), ("clk", "M5", (0.9, 0, 0.924, 0.084))]
    text = "MACRO rmsc\n  CLASS BLOCK ;\n  SIZE 1.92 BY 1 ;\n"
    for name, layer, box in pins:
        text += (f"  PIN {name}\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER {layer} ;\n"
                 f"        RECT {' '.join(map(str, box))} ;\n    END\n  END {name}\n")
    text += "  OBS\n    LAYER M7 ;\n" + "".join(f"     RECT {' '.join(map(str, box))} ;\n" for box in strips)
    text += "  END\nEND rmsc\nEND LIBRARY\n"
    path = folder / "rmsc.lef"
    path.write_text(text)
    return path


def lef_check(folder, lef):
    return run("scripts/lef_check.py", lef, folder / "block.def", "--tech-lef", folder / "tech.lef",
               "--settings", folder / "settings.mk")


def test_lef_passes_with_reserved_tracks_open(tmp_path):
    strips = layout(tmp_path)
    status, results, output = lef_check(tmp_path, abstract(tmp_path, strips))
    assert status == 0, output
    assert len(results) == 3 and all(line.endswith(" PASS") for line in results)


def test_lef_fails_on_obstruction_over_reserved_track(tmp_path):
    strips = layout(tmp_path)
    strips[0] = (0.048, 0, 0.3, 1)
    status, results, _ = lef_check(tmp_path, abstract(tmp_path, strips))
    assert status == 1
    assert any(line.startswith("RESULT lef_m7_open ") and line.endswith(" FAIL") for line in results)


def test_lef_fails_on_block_metal_left_open(tmp_path):
    strips = layout(tmp_path)[1:]
    status, results, _ = lef_check(tmp_path, abstract(tmp_path, strips))
    assert status == 1
    assert any(line.startswith("RESULT lef_m7_covered ") and line.endswith(" FAIL") for line in results)


def test_lef_fails_on_pin_on_wrong_edge(tmp_path):
    strips = layout(tmp_path)
    pins = [("s_axis_tvalid", "M4", (1.836, 0.5, 1.92, 0.524))]
    status, results, _ = lef_check(tmp_path, abstract(tmp_path, strips, pins))
    assert status == 1
    assert any(line.startswith("RESULT lef_pins ") and line.endswith(" FAIL") for line in results)


def test_lef_fails_on_pin_on_wrong_layer(tmp_path):
    strips = layout(tmp_path)
    pins = [("clk", "M4", (0.9, 0, 0.924, 0.084))]
    status, results, _ = lef_check(tmp_path, abstract(tmp_path, strips, pins))
    assert status == 1
    assert any(line.startswith("RESULT lef_pins ") and line.endswith(" FAIL") for line in results)


def test_abstract_m7_replaces_the_bloated_obstruction(tmp_path):
    layout(tmp_path)
    bloated = tmp_path / "bloated.lef"
    bloated.write_text("MACRO rmsc\n  SIZE 1.92 BY 1 ;\n  OBS\n    LAYER M6 ;\n     RECT 0 0 1.92 1 ;\n"
                       "    LAYER M7 ;\n     RECT 0 0 1.92 1 ;\n  END\nEND rmsc\nEND LIBRARY\n")
    done = subprocess.run([sys.executable, str(ROOT / "flow/abstract_m7.py"), bloated, tmp_path / "block.def",
                           tmp_path / "rmsc.lef", "--tech-lef", tmp_path / "tech.lef"], capture_output=True, text=True)
    assert done.returncode == 0, done.stdout
    status, results, output = lef_check(tmp_path, tmp_path / "rmsc.lef")
    assert all(line.endswith(" PASS") for line in results if "lef_m7" in line), output


def test_lef_fails_on_unreadable_file(tmp_path):
    layout(tmp_path)
    status, results, _ = lef_check(tmp_path, tmp_path / "missing.lef")
    assert status == 1 and len(results) == 3 and all(line.endswith(" FAIL") for line in results)


# ================================================================ Liberty

LIBERTY = """library (rmsc_slow) {
  time_unit : "1ps";
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("0.25,10");
  }
  cell (rmsc) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("SETUP,-40",\\
                 "-50,-45");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.25;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("410.5,430",\\
                 "415,435");
        }
      }
    }
  }
}
"""

BLOCK = "setup d rise clk -59.660\nlate q rise clk 410.493\n"

SDC_HEADER = "create_clock -name clk -period 1041.667 -waveform {0 520.8335} [get_ports clk]\n"


def liberty_check(folder, setup="-59.67", late="410.5", block=BLOCK, cut=0, *options):
    text = LIBERTY.replace("SETUP", setup).replace("410.5", late)
    (folder / "rmsc_slow.lib").write_text(text[:len(text) - cut])
    (folder / "rmsc_func_slow.sdc").write_text(SDC_HEADER)
    (folder / "block.txt").write_text(block)
    return run("scripts/liberty_check.py", folder, "--netlist", "none", "--spef", "none", "--work", folder / "work",
               "--block-arcs", "slow", folder / "block.txt", *options)


def test_liberty_passes_on_matching_view(tmp_path):
    status, results, output = liberty_check(tmp_path, "-59.67", "410.5", BLOCK, 0, "--period-ps", "1041.667")
    assert status == 0, output
    assert results == ["RESULT liberty_slow worst_gap_ps=0.01 0.5 PASS",
                       "RESULT liberty_late_slow worst_gap_ps=0.01 1.5 PASS"]


def test_liberty_fails_on_arc_edited_below_the_block(tmp_path):
    status, results, _ = liberty_check(tmp_path, "-66.67")
    assert status == 1
    assert results[0] == "RESULT liberty_slow worst_gap_ps=7.01 0.5 FAIL"


def test_liberty_fails_on_arc_edited_above_the_block(tmp_path):
    status, results, _ = liberty_check(tmp_path, "-52.67")
    assert status == 1
    assert results[1] == "RESULT liberty_late_slow worst_gap_ps=6.99 1.5 FAIL"


def test_liberty_takes_late_arcs_somewhat_above_the_block(tmp_path):
    status, results, output = liberty_check(tmp_path, late="411.4")
    assert status == 0, output
    assert results[1] == "RESULT liberty_late_slow worst_gap_ps=0.91 1.5 PASS"


def test_liberty_fails_on_late_arc_far_above_the_block(tmp_path):
    status, results, _ = liberty_check(tmp_path, late="412.2")
    assert status == 1
    assert results[1] == "RESULT liberty_late_slow worst_gap_ps=1.71 1.5 FAIL"


def test_liberty_fails_on_late_arc_below_the_block(tmp_path):
    status, results, _ = liberty_check(tmp_path, late="409.89")
    assert status == 1
    assert results[0] == "RESULT liberty_slow worst_gap_ps=0.60 0.5 FAIL"


def test_liberty_fails_on_arc_missing_from_view(tmp_path):
    status, results, output = liberty_check(tmp_path, block=BLOCK + "hold d rise clk 30.000\n")
    assert status == 1 and results[0].endswith(" FAIL"), output


def test_liberty_fails_on_cut_off_view(tmp_path):
    status, results, _ = liberty_check(tmp_path, cut=40)
    assert status == 1
    assert results == ["RESULT liberty_slow worst_gap_ps=unknown 0.5 FAIL",
                       "RESULT liberty_late_slow worst_gap_ps=unknown 1.5 FAIL"]


def test_liberty_fails_on_views_of_another_period(tmp_path):
    status, results, output = liberty_check(tmp_path, "-59.67", "410.5", BLOCK, 0, "--period-ps", "1000")
    assert status == 1, output
    assert all(line.endswith("=unknown 0.5 FAIL") or line.endswith("=unknown 1.5 FAIL") for line in results)


# ================================================================ SDC

NETLIST = """module rmsc (clk, d, q);
  input clk, d;
  output q;
  wire n1, n2;
  BUFx2_ASAP7_75t_L u_in (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(n1), .QN(n2));
  BUFx2_ASAP7_75t_L u_out (.A(n2), .Y(q));
endmodule
"""

SDC = """create_clock -name clk -period 500 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
set_propagated_clock [all_clocks]
"""


def kit_library(folder, name):
    packed, plain = PLATFORM / "lib" / "NLDM" / f"{name}.lib.gz", PLATFORM / "lib" / "NLDM" / f"{name}.lib"
    path = folder / f"{name}.lib"
    path.write_bytes(gzip.decompress(packed.read_bytes()) if packed.exists() else plain.read_bytes())
    return path


def sdc_check(folder, sdc):
    libraries = [kit_library(folder, "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122"),
                 kit_library(folder, "asap7sc7p5t_SEQ_LVT_SS_nldm_220123")]
    (folder / "rmsc.v").write_text(NETLIST)
    (folder / "constraints").mkdir()
    (folder / "constraints" / "rmsc_func.sdc").write_text(SDC)
    (folder / "rmsc_func_slow.sdc").write_text(sdc)
    return run("scripts/sdc_read_check.py", folder / "rmsc_func_slow.sdc", "--netlist", folder / "rmsc.v",
               "--liberty", "slow", " ".join(map(str, libraries)), "--constraints", folder / "constraints",
               "--work", folder / "work")


def test_sdc_passes_when_read_alone(tmp_path):
    status, results, output = sdc_check(tmp_path, SDC)
    assert status == 0, output
    assert all(line.endswith(" PASS") for line in results) and len(results) == 2


def test_sdc_fails_on_misspelled_port(tmp_path):
    status, results, output = sdc_check(tmp_path, SDC.replace("[get_ports d]", "[get_ports dd]"))
    assert status == 1
    assert any(line.startswith("RESULT sdc_read_func_slow ") and line.endswith(" FAIL") for line in results), output


def test_sdc_fails_on_helper_command(tmp_path):
    status, results, _ = sdc_check(tmp_path, SDC.replace("-clock clk [get_ports d]", "{*}[at_mean_arrival clk] [get_ports d]"))
    assert status == 1
    assert any(line.startswith("RESULT sdc_read_func_slow ") and line.endswith(" FAIL") for line in results)


def test_sdc_fails_on_slack_away_from_project_constraints(tmp_path):
    status, results, _ = sdc_check(tmp_path, SDC.replace("set_output_delay 100", "set_output_delay 105"))
    assert status == 1
    assert any(line.startswith("RESULT sdc_slack_func_slow ") and line.endswith(" FAIL") for line in results)


def spare_clock_messages(pins):
    return [f"Warning: There are {len(pins)} unclocked register/latch pins."] + pins


def test_sdc_read_drops_only_spare_flop_clocks():
    sys.path.insert(0, str(ROOT / "scripts"))
    import sdc_read_check
    spares = ["spare_b101_flop0/CLK", "spare_b102_flop0/CLK"]
    kept, count = sdc_read_check.spare_clocks(spare_clock_messages(spares), "spare_")
    assert kept == [] and count == 2
    mixed = spares + ["u_regfile.rvalid_q$_DFF_P_/CLK"]
    kept, count = sdc_read_check.spare_clocks(spare_clock_messages(mixed), "spare_")
    assert len(kept) == 4 and count == 0
    kept, count = sdc_read_check.spare_clocks(spare_clock_messages(spares), "")
    assert len(kept) == 3 and count == 0

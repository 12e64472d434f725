# ===========================================================================
# test_pin_order_check.py: released pin order check on small DEFs
# ===========================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "pin_order_check.py"
GENERATOR = ROOT / "scripts" / "pin_order.py"

# ================================================================ design

DIE = (0, 0, 14000, 10000)

# Ports by edge, in their released order along it
ORDER = {
    "west": ["s_axis_tvalid", "s_axis_tdata[0]", "s_axis_tdata[1]", "s_axis_tlast"],
    "east": ["m_axis_tdata[0]", "m_axis_tdata[1]", "m_axis_tvalid"],
    "north": ["s_axil_awvalid", "axil_clk", "s_axil_wdata[0]", "s_axil_wdata[1]"],
    "south": ["scan_in[0]", "clk", "rst_n", "scan_out[0]"],
}


def spots():
    """name: (x, y, layer) of every pin, evenly spread along its edge."""
    x0, y0, x1, y1 = DIE
    found = {}
    for edge, names in ORDER.items():
        for index, name in enumerate(names):
            share = (index + 1) / (len(names) + 1)
            if edge in ("west", "east"):
                x = x0 + 42 if edge == "west" else x1 - 42
                found[name] = (x, round(y0 + share * (y1 - y0)), "M4")
            else:
                y = y0 + 42 if edge == "south" else y1 - 42
                found[name] = (round(x0 + share * (x1 - x0)), y, "M5")
    return found


def def_text(pins, status="PLACED"):
    lines = ["VERSION 5.8 ;", "DESIGN mini ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;", f"PINS {len(pins) + 1} ;",
             "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n      + PORT\n"
             "        + LAYER M9 ( -800 -4000 ) ( 800 4000 )\n        + FIXED ( 7000 5000 ) N ;"]
    for name, (x, y, layer) in sorted(pins.items()):
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                     f"        + LAYER {layer} ( -42 -12 ) ( 42 12 )\n        + {status} ( {x} {y} ) N ;")
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


@pytest.fixture
def table(tmp_path):
    """The order table, written by the generator from the good DEF."""
    released = tmp_path / "released.def"
    released.write_text(def_text(spots()))
    made = subprocess.run([sys.executable, str(GENERATOR), str(released)], capture_output=True, text=True, timeout=60)
    assert made.returncode == 0, made.stderr
    path = tmp_path / "pin_order.txt"
    path.write_text(made.stdout)
    return path


def run(tmp_path, table, text):
    layout = tmp_path / "6_final.def"
    if text is not None:
        layout.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(layout), str(table)],
                            capture_output=True, text=True, timeout=60)
    results = {key: (figure, verdict) for key, figure, _, verdict
               in re.findall(r"^RESULT (\S+) (\S+) (\S+) (PASS|FAIL)$", result.stdout, re.M)}
    assert len(results) == 3, result.stdout + result.stderr
    return result, results


def failing(results):
    return sorted(key for key, (_, verdict) in results.items() if verdict == "FAIL")


# ================================================================ verdicts

def test_released_order_passes(tmp_path, table):
    result, results = run(tmp_path, table, def_text(spots()))
    assert result.returncode == 0 and not failing(results), result.stdout
    assert results["pin_order_sequence"] == ("pins_out_of_order=0", "PASS")


def test_smaller_die_in_the_same_order_passes(tmp_path, table):
    pins = {name: (x * 8 // 10, y * 8 // 10, layer) for name, (x, y, layer) in spots().items()}
    text = def_text(pins, status="FIXED").replace("( 14000 10000 )", "( 11200 8000 )")
    result, results = run(tmp_path, table, text)
    assert result.returncode == 0 and not failing(results), result.stdout


def test_two_pins_swapped_on_an_edge_fail(tmp_path, table):
    pins = spots()
    pins["s_axil_wdata[0]"], pins["axil_clk"] = pins["axil_clk"], pins["s_axil_wdata[0]"]
    result, results = run(tmp_path, table, def_text(pins))
    assert result.returncode == 1 and failing(results) == ["pin_order_sequence"], result.stdout
    assert results["pin_order_sequence"][0] == "pins_out_of_order=1"
    assert "on the north edge" in result.stdout


def test_pin_moved_to_another_edge_fails(tmp_path, table):
    pins = spots()
    pins["rst_n"] = (DIE[2] - 42, 3000, "M4")
    result, results = run(tmp_path, table, def_text(pins))
    assert result.returncode == 1 and failing(results) == ["pin_order_edges"], result.stdout
    assert "rst_n on the east edge, not south" in result.stdout


def test_pin_inside_the_die_fails(tmp_path, table):
    pins = spots()
    pins["clk"] = (pins["clk"][0], 3000, "M5")
    result, results = run(tmp_path, table, def_text(pins))
    assert result.returncode == 1 and "pin_order_edges" in failing(results), result.stdout
    assert "clk on no edge" in result.stdout


def test_missing_pin_fails(tmp_path, table):
    pins = spots()
    del pins["m_axis_tvalid"]
    result, results = run(tmp_path, table, def_text(pins))
    assert result.returncode == 1 and failing(results) == ["pin_order_pins"], result.stdout
    assert "m_axis_tvalid (east) is not in the DEF" in result.stdout


def test_extra_pin_fails(tmp_path, table):
    pins = spots()
    pins["debug_out"] = (DIE[2] - 42, 9000, "M4")
    result, results = run(tmp_path, table, def_text(pins))
    assert result.returncode == 1 and failing(results) == ["pin_order_pins"], result.stdout


def test_unplaced_pin_fails(tmp_path, table):
    text = def_text(spots()).replace("+ PLACED ( 42 6000 ) N ;", ";")
    assert text != def_text(spots())
    result, results = run(tmp_path, table, text)
    assert result.returncode == 1 and "pin_order_edges" in failing(results), result.stdout


# ================================================================ unreadable inputs

def unknown(result, results):
    return result.returncode == 2 and all(figure.endswith("=unknown") and verdict == "FAIL"
                                          for figure, verdict in results.values())


def test_missing_def_fails(tmp_path, table):
    result, results = run(tmp_path, table, None)
    assert unknown(result, results), result.stdout


def test_missing_table_fails(tmp_path):
    result, results = run(tmp_path, tmp_path / "none.txt", def_text(spots()))
    assert unknown(result, results), result.stdout


def test_def_without_pins_fails(tmp_path, table):
    text = re.sub(r"PINS .*END PINS\n", "", def_text(spots()), flags=re.S)
    result, results = run(tmp_path, table, text)
    assert unknown(result, results) and "no PINS section" in result.stdout, result.stdout


def test_unparsed_pin_fails(tmp_path, table):
    text = def_text(spots()).replace("+ PLACED ( 42 6000 )", "+ PLACED ( 42 6k )")
    result, results = run(tmp_path, table, text)
    assert unknown(result, results), result.stdout


def test_cut_pins_section_fails(tmp_path, table):
    text = def_text(spots()).replace("PINS 16 ;", "PINS 17 ;")
    result, results = run(tmp_path, table, text)
    assert unknown(result, results), result.stdout


def test_malformed_table_fails(tmp_path, table):
    table.write_text(table.read_text().replace("west 1 s_axis_tdata[0] M4", "west one s_axis_tdata[0] M4"))
    result, results = run(tmp_path, table, def_text(spots()))
    assert unknown(result, results), result.stdout


# ================================================================ own checks

def own_checks_recipe(*assignments):
    made = subprocess.run(["make", "--no-print-directory", "-n", "-f", "flow/own_checks.mk", "own-checks",
                           "OWN_OUT=/nonexistent/own", "OWN_REPORT=/nonexistent/own.txt", *assignments],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert made.returncode == 0, made.stderr
    return made.stdout


def test_own_check_runs_only_with_a_table():
    assert "pin_order_check.py" not in own_checks_recipe()
    recipe = own_checks_recipe("OWN_FLOW=build/compact", "OWN_PIN_ORDER=compact/pin_order.txt")
    assert "pin_order_check.py build/compact/6_final.def compact/pin_order.txt" in recipe

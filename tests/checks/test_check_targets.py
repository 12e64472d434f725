# ===========================================================================
# test_check_targets.py: floorplan and scan target check on small DEFs
# ===========================================================================

import copy
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_targets.py"
UNITS = 1000

# ================================================================ library

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
SITE core
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END core
{layers}
MACRO RAM
  CLASS BLOCK ;
  SIZE 20 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0 1 0.1 1.1 ;
    END
  END clk
  PIN rd[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0 2 0.1 2.1 ;
    END
  END rd[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 5 0 6 40 ;
    END
  END VDD
END RAM
{cells}
"""

CELLS = {
    "BUF": ({"A": "INPUT"}, {"Y": "OUTPUT"}, (1, 1)),
    "SDF": ({"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT"}, {"QN": "OUTPUT"}, (4, 1)),
    "DFF": ({"CLK": "INPUT", "D": "INPUT"}, {"QN": "OUTPUT"}, (3, 1)),
    "ICG": ({"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT"}, {"GCLK": "OUTPUT"}, (3, 1)),
    "LOGIC": ({"A": "INPUT", "B": "INPUT"}, {"Y": "OUTPUT"}, (10, 10)),
}


def library_text():
    layers = "\n".join(f"LAYER M{n}\n  TYPE ROUTING ;\n  DIRECTION {'VERTICAL' if n % 2 else 'HORIZONTAL'} ;\nEND M{n}"
                       for n in range(1, 10))
    cells = []
    for name, (inputs, outputs, (width, height)) in CELLS.items():
        pins = "".join(f"  PIN {pin}\n    DIRECTION {way} ;\n    USE SIGNAL ;\n  END {pin}\n" for pin, way in {**inputs, **outputs}.items())
        cells.append(f"MACRO {name}\n  CLASS CORE ;\n  SIZE {width} BY {height} ;\n{pins}"
                     f"  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\nEND {name}")
    return LEF.format(layers=layers, cells="\n".join(cells))


# ================================================================ design

def um(value):
    return int(round(value * UNITS))


class Mini:
    """A 140 x 100 um core at 50%, two facing macro pairs, every port on its edge and 16 stitched chains."""

    def __init__(self):
        self.die = (0, 0, 150, 110)
        self.rows = [(5, 5 + y, 140) for y in range(100)]
        self.tracks = [("X", 32, (um(150) - 32) // 64 + 1, 64, "M7"), ("Y", 32, (um(110) - 32) // 64 + 1, 64, "M7")]
        self.tracks += [("X", 18, um(150) // 36, 36, f"M{n}") for n in range(1, 7)]
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = {}
        self.blockages = []

        # Macros: pins to the east (MY) on the left of each channel, to the west (R0) on the right
        for name, x, y, orient in (("ram_s0", 20, 5, "FN"), ("ram_s1", 50, 5, "N"),
                                   ("ram_n0", 20, 65, "FN"), ("ram_n1", 50, 65, "N")):
            self.components[name] = {"master": "RAM", "place": (x, y), "orient": orient, "halo": (1, 1, 1, 1)}

        # Logic to bring the core to 50%: 3,800 um2 of cells beside 3,200 of macros
        for index in range(38):
            self.components[f"logic_{index}"] = {"master": "LOGIC", "place": (80 + 10 * (index % 6), 10 + 10 * (index // 6)),
                                                 "orient": "N", "halo": None}

        # Reserve: every third vertical M7 track over the whole die height
        _, start, count, step, _ = self.tracks[0]
        for index in range(0, count, 3):
            x = start + index * step
            self.blockages.append(("M7", (x - 10, 0, x + 10, um(110))))

        # Ports
        for name, side in (("clk", "south"), ("rst_n", "south"), ("scan_en", "south"), ("test_mode", "south"),
                           ("axil_clk", "north"), ("axil_rst_n", "north"), ("s_axil_awvalid", "north"),
                           ("s_axil_awready", "north"), ("s_axis_tdata[0]", "west"), ("m_axis_tdata[0]", "east")):
            self.add_pin(name, side)
        for index in range(16):
            self.add_pin(f"scan_in[{index}]", "south")
            self.add_pin(f"scan_out[{index}]", "south")

        # Clocks: chains 0 to 7 on a buffered clk, 8 to 14 behind a clock gate, 15 on axil_clk
        self.cell("clk_buf", "BUF", (10, 50))
        self.cell("clk_gate", "ICG", (12, 50))
        self.nets["clk"] = [("PIN", "clk"), ("clk_buf", "A")]
        self.nets["clk_buffered"] = [("clk_buf", "Y"), ("clk_gate", "CLK")]
        self.nets["clk_gated"] = [("clk_gate", "GCLK")]
        self.nets["axil_clk"] = [("PIN", "axil_clk")]

        # Reset synchronizer flops stay out of the chains
        for stage in range(2):
            self.cell(f"u_reset_core.sample\\[{stage}\\]", "DFF", (20 + 3 * stage, 50))
            self.nets["clk_buffered"].append((f"u_reset_core.sample\\[{stage}\\]", "CLK"))

        # Chains of two flops; chain 0 has a hold buffer between them
        for chain in range(16):
            clock = "clk_buffered" if chain < 8 else "clk_gated" if chain < 15 else "axil_clk"
            first, second = f"chain{chain}_a", f"chain{chain}_b"
            self.cell(first, "SDF", (40 + chain, 50))
            self.cell(second, "SDF", (40 + chain, 52))
            self.nets[clock] += [(first, "CLK"), (second, "CLK")]
            self.nets[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (first, "SI")]
            if chain == 0:
                self.cell("hold_buf", "BUF", (40, 54))
                self.nets["chain0_mid"] = [(first, "QN"), ("hold_buf", "A")]
                self.nets["chain0_held"] = [("hold_buf", "Y"), (second, "SI")]
            else:
                self.nets[f"chain{chain}_mid"] = [(first, "QN"), (second, "SI")]
            self.nets[f"scan_out[{chain}]"] = [(second, "QN"), ("PIN", f"scan_out[{chain}]")]

    def cell(self, name, master, place):
        self.components[name] = {"master": master, "place": place, "orient": "N", "halo": None}

    def add_pin(self, name, side):
        x0, y0, x1, y1 = self.die
        spot = {"south": (75, y0), "north": (75, y1), "west": (x0, 55), "east": (x1, 55)}[side]
        direction = "OUTPUT" if name.startswith(("m_axis", "scan_out", "s_axil_awready")) else "INPUT"
        self.pins[name] = {"place": spot, "layer": "M4", "direction": direction}

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mini ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( {um(self.die[0])} {um(self.die[1])} ) ( {um(self.die[2])} {um(self.die[3])} ) ;"]
        for index, (x, y, width) in enumerate(self.rows):
            lines.append(f"ROW ROW_{index} core {um(x)} {um(y)} {'FS' if index % 2 else 'N'} DO {width} BY 1 STEP {UNITS} 0 ;")
        for axis, start, count, step, layer in self.tracks:
            lines.append(f"TRACKS {axis} {start} DO {count} STEP {step} LAYER {layer} ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, one in self.components.items():
            text = f"    - {name} {one['master']}"
            if one["place"] is not None:
                status = "FIXED" if one["master"] == "RAM" else "PLACED"
                text += f" + {status} ( {um(one['place'][0])} {um(one['place'][1])} ) {one['orient']}"
            if one["halo"]:
                text += " + HALO " + " ".join(str(um(side)) for side in one["halo"])
            lines.append(text + " ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins) + 1} ;")
        for name, pin in self.pins.items():
            lines.append(f"    - {name} + NET {name} + DIRECTION {pin['direction']} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER {pin['layer']} ( -50 0 ) ( 50 100 )\n"
                         f"        + PLACED ( {um(pin['place'][0])} {um(pin['place'][1])} ) N ;")
        lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n      + LAYER M9 ( 0 0 ) ( 100 100 )\n"
                     "      + FIXED ( 1000 1000 ) N ;")
        lines.append("END PINS")
        lines.append(f"BLOCKAGES {len(self.blockages)} ;")
        for layer, (x1, y1, x2, y2) in self.blockages:
            kind = "PLACEMENT" if layer is None else f"LAYER {layer}"
            lines.append(f"    - {kind} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
        lines.append("END BLOCKAGES")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, pins in self.nets.items():
            text = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
            if name in self.wires:
                text += f" + ROUTED {self.wires[name]} ( 1000 1000 ) ( 2000 * )"
            lines.append(text + " ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


# ================================================================ running

@pytest.fixture(scope="module")
def lef(tmp_path_factory):
    path = tmp_path_factory.mktemp("lef") / "mini.lef"
    path.write_text(library_text())
    return path


def run(tmp_path, lef, design, floorplan=None, extra=(), cwd=None):
    placed = tmp_path / "4_place.def"
    placed.write_text(design.text())
    args = [sys.executable, str(SCRIPT), str(placed), "--lef", str(lef)]
    if floorplan is not None:
        args += ["--floorplan", str(floorplan)]
    else:
        (tmp_path / "2_floorplan.def").write_text(design.text())
    result = subprocess.run(args + list(extra), capture_output=True, text=True, timeout=60, cwd=cwd)
    lines = {line.split()[0]: line for line in result.stdout.splitlines() if line.strip()}
    return result.returncode, lines, result.stdout


def failing(lines):
    return sorted(name for name, line in lines.items() if line.endswith("FAIL"))


def test_good_design_passes(tmp_path, lef):
    code, lines, output = run(tmp_path, lef, Mini())
    assert code == 0, output
    assert len(lines) == 9, output
    assert "2 pairs, channels 10.00 to 10.00 um" in lines["facing_pairs"]
    assert "16 chains over 32 of 32 scan flops" in lines["scan_chains"]
    assert "2 synchronizer flops outside" in lines["scan_chains"]


def broken(change):
    design = Mini()
    change(design)
    return design


def move(name, x, y):
    return lambda design: design.components[name].update(place=(x, y))


def orient(name, value):
    return lambda design: design.components[name].update(orient=value)


def drop_halo(design):
    design.components["ram_n1"]["halo"] = None


def narrow_rows(design):
    design.rows = [(x, y, 120) for x, y, _ in design.rows]


def drop_logic(design):
    for index in range(38):
        del design.components[f"logic_{index}"]


def pin_on_wrong_edge(design):
    design.pins["s_axis_tdata[0]"]["place"] = (150, 55)


def m8_tracks(design):
    design.tracks.append(("X", 116, 1000, 80, "M8"))


def m8_wire(design):
    design.wires["chain3_mid"] = "M8"


def lost_reserve(design):
    del design.blockages[5]


def short_reserve(design):
    layer, (x1, y1, x2, y2) = design.blockages[7]
    design.blockages[7] = (layer, (x1, y1, x2, y2 - um(1)))


def extra_reserve(design):
    _, start, _, step, _ = design.tracks[0]
    x = start + 4 * step
    design.blockages.append(("M7", (x - 10, 0, x + 10, um(110))))


def open_chain(design):
    design.nets["chain3_mid"] = [("chain3_a", "QN")]


def crossed_chains(design):
    design.nets["scan_out[2]"][1] = ("PIN", "scan_out[5]")
    design.nets["scan_out[5]"][1] = ("PIN", "scan_out[2]")


def mixed_clocks(design):
    design.nets["clk_buffered"].remove(("chain1_b", "CLK"))
    design.nets["axil_clk"].append(("chain1_b", "CLK"))


def plain_flop(design):
    design.cell("plain", "DFF", (70, 60))


def loose_flop(design):
    design.cell("loose", "SDF", (70, 60))


def fifteen_chains(design):
    del design.pins["scan_in[15]"], design.pins["scan_out[15]"]
    del design.nets["scan_in[15]"], design.nets["scan_out[15]"]


def ends_on_synchronizer(design):
    one = design.components.pop("chain4_b")
    design.components["u_reset_axil.sample\\[1\\]"] = one
    for pins in design.nets.values():
        pins[:] = [("u_reset_axil.sample\\[1\\]" if instance == "chain4_b" else instance, pin) for instance, pin in pins]


BREAKS = {
    "aspect": [narrow_rows],
    "utilization": [drop_logic],
    "orientation": [orient("ram_s1", "S"), orient("ram_n0", "FS")],
    "macro_place": [move("ram_n1", 50, 70), move("ram_s1", 40.5, 5), drop_halo, move("logic_0", 40.5, 66)],
    "facing_pairs": [orient("ram_s1", "FN"), orient("ram_n0", "N")],
    "pin_sides": [pin_on_wrong_edge],
    "top_layer": [m8_tracks, m8_wire],
    "m7_reserve": [lost_reserve, short_reserve, extra_reserve],
    "scan_chains": [open_chain, crossed_chains, mixed_clocks, plain_flop, loose_flop, fifteen_chains, ends_on_synchronizer],
}


@pytest.mark.parametrize("target,change", [(target, change) for target, changes in BREAKS.items() for change in changes],
                         ids=lambda value: value if isinstance(value, str) else getattr(value, "__name__", "change"))
def test_each_target_fails_when_broken(tmp_path, lef, target, change):
    code, lines, output = run(tmp_path, lef, broken(change))
    assert code == 1, output
    assert lines[target].endswith("FAIL"), output


# ================================================================ settings and stages

def test_settings_set_the_top_layer(tmp_path, lef):
    settings = tmp_path / "settings.mk"
    settings.write_text("export SIGNAL_LAYERS    = M1-M7\n")
    code, lines, output = run(tmp_path, lef, broken(m8_tracks), extra=["--settings", str(settings)])
    assert code == 0 and lines["top_layer"].endswith("PASS"), output
    settings.write_text("export MAX_ROUTING_LAYER = M8\n")
    code, lines, output = run(tmp_path, lef, Mini(), extra=["--settings", str(settings)])
    assert code == 1 and lines["top_layer"].endswith("FAIL"), output
    settings.write_text("export SIGNAL_LAYERS = M2-M9\n")
    code, lines, output = run(tmp_path, lef, Mini(), extra=["--settings", str(settings)])
    assert code == 1 and lines["top_layer"].endswith("FAIL"), output
    settings.write_text("export MIN_ROUTING_LAYER = M2\n")
    code, lines, output = run(tmp_path, lef, Mini(), extra=["--settings", str(settings)])
    assert code == 1 and lines["top_layer"].endswith("FAIL"), output


def test_settings_set_the_keep_out(tmp_path, lef):
    settings = tmp_path / "settings.mk"
    settings.write_text("export SIGNAL_LAYERS = M1-M7\nexport MACRO_HALO = 1.0\n")
    code, lines, output = run(tmp_path, lef, Mini(), extra=["--settings", str(settings)])
    assert code == 0 and "halo 1 um" in lines["macro_place"], output
    settings.write_text("export SIGNAL_LAYERS = M1-M7\nexport MACRO_HALO = 2.0\n")
    code, lines, output = run(tmp_path, lef, Mini(), extra=["--settings", str(settings)])
    assert code == 1 and lines["macro_place"].endswith("FAIL"), output


def test_unstitched_only_before_stitching(tmp_path, lef):
    code, lines, output = run(tmp_path, lef, Mini(), extra=["--unstitched"])
    assert code == 1 and lines["scan_chains"].endswith("FAIL"), output

    def unstitch(design):
        for chain in range(16):
            design.nets[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]")]
            design.nets[f"scan_out[{chain}]"] = [("PIN", f"scan_out[{chain}]")]
        design.nets["chain0_held"] = [("hold_buf", "Y")]
        for chain in range(1, 16):
            design.nets[f"chain{chain}_mid"] = [(f"chain{chain}_a", "QN")]

    code, lines, output = run(tmp_path, lef, broken(unstitch), extra=["--unstitched"])
    assert code == 0 and "not judged" in lines["scan_chains"], output
    code, lines, output = run(tmp_path, lef, broken(unstitch))
    assert code == 1 and lines["scan_chains"].endswith("FAIL"), output


# ================================================================ derivative settings

def derivative(tmp_path, base, own):
    """Settings that include a base file by its path from the repository root, and the arguments to read them."""
    (tmp_path / "base.mk").write_text(base)
    path = tmp_path / "derivative.mk"
    path.write_text(own.format(include=f"include {os.path.relpath(tmp_path / 'base.mk', ROOT)}"))
    return ["--settings", str(path)]


BASE = "export SIGNAL_LAYERS    = M1-M7\nexport CORE_UTILIZATION = {}\n"


@pytest.mark.parametrize("base,own,target,verdict", [
    (50, "{include}\n", 50, "PASS"),
    (50, "{include}\nexport CORE_UTILIZATION = 67\n", 67, "FAIL"),
    (67, "{include}\nexport CORE_UTILIZATION = 50\n", 50, "PASS"),
    (50, "export CORE_UTILIZATION = 67\n{include}\n", 50, "PASS"),
    (50, "{include}\nexport CORE_UTILIZATION ?= 67\n", 50, "PASS"),
    (67, "{include}\n", 67, "FAIL"),
], ids=["base", "overridden", "overridden back", "included later", "weak", "base off target"])
def test_included_settings_set_the_utilization(tmp_path, lef, base, own, target, verdict):
    # From the test folder, so that an include read from the working folder would be missed
    code, lines, output = run(tmp_path, lef, Mini(), extra=derivative(tmp_path, BASE.format(base), own), cwd=tmp_path)
    assert f"(target {target} +- 2 points)" in lines["utilization"], output
    assert lines["utilization"].endswith(verdict) and code == (0 if verdict == "PASS" else 1), output
    assert lines["top_layer"].endswith("PASS") and "die_area" not in lines, output


def test_missing_include_fails(tmp_path, lef):
    settings = tmp_path / "derivative.mk"
    settings.write_text("include no/such/settings.mk\nexport CORE_UTILIZATION = 50\n")
    code, lines, output = run(tmp_path, lef, Mini(), extra=["--settings", str(settings)])
    assert code == 2 and "cannot judge" in lines["utilization"] and lines["utilization"].endswith("FAIL"), output


def test_conditional_utilization_fails(tmp_path, lef):
    settings = tmp_path / "derivative.mk"
    settings.write_text("export SIGNAL_LAYERS = M1-M7\nifdef COMPACT\nexport CORE_UTILIZATION = 67\nendif\n")
    code, lines, output = run(tmp_path, lef, Mini(), extra=["--settings", str(settings)])
    assert code == 2 and lines["utilization"].endswith("FAIL"), output


def die(width, height):
    def change(design):
        design.die = (0, 0, width, height)
    return change


@pytest.mark.parametrize("size,limit,failed", [
    ((154, 110), 17000, []),
    ((154, 110), 16900, ["die_area"]),
    ((152, 110), 17000, ["die_aspect"]),
    ((150, 110), 20000, ["die_aspect"]),
], ids=["inside", "over the area", "aspect 1.382", "aspect 1.364"])
def test_die_bound(tmp_path, lef, size, limit, failed):
    own = f"{{include}}\nexport DIE_AREA_MAX = {limit}\n"
    extra = derivative(tmp_path, BASE.format(50) + "export DIE_AREA_MAX = 99999\n", own)
    code, lines, output = run(tmp_path, lef, broken(die(*size)), extra=extra)
    assert len(lines) == 11 and f"(at most {limit} um2)" in lines["die_area"], output
    assert failing(lines) == failed and code == (1 if failed else 0), output


def test_die_not_judged_without_a_bound(tmp_path, lef):
    code, lines, output = run(tmp_path, lef, Mini(), extra=derivative(tmp_path, BASE.format(50), "{include}\n"))
    assert code == 0 and len(lines) == 9 and "die_aspect" not in lines, output


# ================================================================ unreadable inputs

def test_missing_def_fails(tmp_path, lef):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.def"), "--lef", str(lef)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2 and "FAIL" in result.stdout


def test_missing_floorplan_fails(tmp_path, lef):
    code, lines, output = run(tmp_path, lef, Mini(), floorplan=tmp_path / "none.def")
    assert code == 2 and lines["utilization"].endswith("FAIL"), output


def test_cut_off_def_fails(tmp_path, lef):
    placed = tmp_path / "4_place.def"
    placed.write_text(Mini().text()[:5000])
    result = subprocess.run([sys.executable, str(SCRIPT), str(placed), "--lef", str(lef), "--floorplan", str(placed)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2 and "FAIL" in result.stdout


def test_unknown_master_fails(tmp_path, lef):
    code, lines, output = run(tmp_path, lef, broken(lambda design: design.cell("odd", "NOSUCH", (70, 60))))
    assert code == 2 and lines["utilization"].endswith("FAIL"), output

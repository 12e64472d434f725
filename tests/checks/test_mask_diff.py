# ===========================================================================
# test_mask_diff.py: mask comparison of small routed DEFs
# ===========================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "mask_diff.py"

# ================================================================ technology

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Active
  TYPE MASTERSLICE ;
END Active
LAYER M1
  TYPE ROUTING ;
  PROPERTY LEF58_SPACING "
    SPACING 0.018 ; " ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
END M3
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.014 0.009 0.014 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA23
"""

# ================================================================ layout

COMPONENTS = [
    ("u_inv", "INVx1", 1080, 2160, "N"),
    ("u_buf", "BUFx2", 2160, 2160, "FS"),
    ("u_flop", "DFFx1", 4320, 2430, "N"),
]

VIAS = [
    "- via2_wide + VIARULE M3_M2 + CUTSIZE 18 18 + LAYERS M2 V2 M3 + CUTSPACING 18 18 "
    "+ ENCLOSURE 5 0 0 5 + ROWCOL 1 2 ;",
]

NETS = {
    "n_a": [
        "M2 ( 1000 2200 ) ( 2000 * )",
        "M3 ( 2000 2200 ) ( * 2600 )",
        "M2 ( 2000 2200 ) VIA23",
        "M1 ( 1000 2200 ) VIA12",
        "M1 ( 2000 2600 ) VIA12",
        "M2 ( 2000 2600 ) ( 2400 * )",
        "M2 ( 2000 2600 ) VIA23",
    ],
    "n_b": [
        "M2 ( 3000 2300 ) ( 3500 * )",
        "M1 ( 3000 2300 ) VIA12",
        "M2 ( 3500 2300 ) RECT ( -10 -9 10 9 )",
    ],
    "n_c": [
        "M3 ( 4000 2000 ) ( * 3000 )",
        "M2 ( 4000 2000 ) via2_wide",
        "M2 ( 4000 3000 ) VIA23",
    ],
}

SPECIAL = [
    "M1 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 6000 2160 )",
    "M2 0 + SHAPE STRIPE ( 500 2160 ) VIA12",
]


def def_text(components=COMPONENTS, nets=NETS, special=SPECIAL, component_count=None, ending=True,
             extra_net_line=None):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mini ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 6000 6000 ) ;",
             "ROW ROW_0 core 0 2160 N DO 100 BY 1 STEP 54 0 ;",
             "TRACKS X 9 DO 100 STEP 36 LAYER M1 ;",
             f"VIAS {len(VIAS)} ;", *("    " + via for via in VIAS), "END VIAS"]

    lines.append(f"COMPONENTS {len(components) if component_count is None else component_count} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + SOURCE DIST + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    lines += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER"]
    lines += [f"      {'+ ROUTED' if index == 0 else 'NEW'} {wire}" for index, wire in enumerate(special)]
    lines[-1] += " ;"
    lines.append("END SPECIALNETS")

    lines.append(f"NETS {len(nets)} ;")
    for name, wires in nets.items():
        lines.append(f"    - {name} ( u_inv A ) ( u_buf Y ) + USE SIGNAL")
        lines += [f"      {'+ ROUTED' if index == 0 else 'NEW'} {wire}" for index, wire in enumerate(wires)]
        lines[-1] += " ;"
        if extra_net_line and name == "n_b":
            lines.append(extra_net_line)
    lines.append("END NETS")
    if ending:
        lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def swapped_ends(wire):
    """The same segment written from its other end."""
    match = re.fullmatch(r"(\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", wire)
    if not match:
        return wire
    layer, x1, y1, x2, y2 = match.groups()
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    return f"{layer} ( {x2} {y2} ) ( {x1} {y1} )"


# ================================================================ running

@pytest.fixture
def write(tmp_path):
    (tmp_path / "tech.lef").write_text(LEF)

    def writer(name, text):
        path = tmp_path / name
        path.write_text(text)
        return path
    return writer


def run(before, after, *options):
    lef = before.parent / "tech.lef"
    return subprocess.run([sys.executable, str(SCRIPT), str(before), str(after), "--lef", str(lef), *options],
                          capture_output=True, text=True, timeout=60)


def states(result):
    assert result.returncode == 0, result.stdout + result.stderr
    rows = re.findall(r"^(\S+)\s+(same|differs)\s+(\d+)", result.stdout, re.M)
    return {mask: (state, int(count)) for mask, state, count in rows}


def differing(result):
    return {mask for mask, (state, _) in states(result).items() if state == "differs"}


# ================================================================ comparisons

def test_same_layout_in_another_order(write):
    before = write("before.def", def_text())
    nets = {name: [swapped_ends(wire) for wire in reversed(wires)] for name, wires in reversed(NETS.items())}
    after = write("after.def", def_text(components=list(reversed(COMPONENTS)), nets=nets))
    result = run(before, after)
    assert set(states(result)) == {"base", "M1", "V1", "M2", "V2", "M3"}
    assert differing(result) == set()
    assert result.stdout.splitlines()[-1] == "differing masks: none"


def test_moved_component(write):
    before = write("before.def", def_text())
    moved = [(name, master, x + 54 if name == "u_buf" else x, y, orient)
             for name, master, x, y, orient in COMPONENTS]
    after = write("after.def", def_text(components=moved))
    result = run(before, after)
    # The cells' own M1 moves with them
    assert differing(result) == {"base", "M1"}
    assert states(result)["base"] == ("differs", 1)
    assert "u_buf" in result.stdout


def test_added_component(write):
    before = write("before.def", def_text())
    after = write("after.def", def_text(components=COMPONENTS + [("u_spare", "INVx1", 5000, 2160, "N")]))
    assert differing(run(before, after)) == {"base", "M1"}


def test_net_rerouted_on_m2(write):
    before = write("before.def", def_text())
    nets = dict(NETS, n_b=["M2 ( 3000 2300 ) ( 3400 * )", "M2 ( 3400 2300 ) ( 3500 * )"] + NETS["n_b"][1:])
    after = write("after.def", def_text(nets=nets))
    result = run(before, after)
    assert differing(result) == {"M2"}
    assert states(result)["M2"] == ("differs", 1)
    assert result.stdout.splitlines()[-1] == "differing masks: M2"


def test_changed_via(write):
    # A via of another definition in the same place changes its cut and its two landing pads
    before = write("before.def", def_text())
    nets = dict(NETS, n_a=[wire.replace("( 2000 2200 ) VIA23", "( 2000 2200 ) via2_wide") for wire in NETS["n_a"]])
    after = write("after.def", def_text(nets=nets))
    result = run(before, after)
    assert differing(result) == {"M2", "V2", "M3"}
    assert states(result)["V2"] == ("differs", 1)


def test_changed_special_wiring(write):
    before = write("before.def", def_text())
    after = write("after.def", def_text(special=[SPECIAL[0].replace("6000 2160", "5900 2160"), SPECIAL[1]]))
    assert differing(run(before, after)) == {"M1"}


# ================================================================ bad inputs

def test_missing_end_design(write):
    before = write("before.def", def_text())
    after = write("after.def", def_text(ending=False))
    result = run(before, after)
    assert result.returncode == 1
    assert "END DESIGN" in result.stderr


def test_wrong_component_count(write):
    before = write("before.def", def_text(component_count=len(COMPONENTS) + 1))
    after = write("after.def", def_text())
    result = run(before, after)
    assert result.returncode == 1
    assert "COMPONENTS header gives 4" in result.stderr


@pytest.mark.parametrize("line", [
    "    routed somewhere else ;",
    "    - n_d ( u_inv Y ) + USE SIGNAL + ROUTED M2 ( 10 10 ) ( 20 * ) WIGGLE ;",
    "    - n_d ( u_inv Y ) + SUBNET s1 ( u_buf A ) ;",
    "    - n_d ( u_inv Y ) + ROUTED M4 ( 10 10 ) ( 20 * ) ;",
])
def test_line_not_understood(write, line):
    before = write("before.def", def_text())
    after = write("after.def", def_text(extra_net_line=line).replace("NETS 3 ;", "NETS 4 ;"))
    result = run(before, after)
    assert result.returncode == 1, result.stdout
    assert "error" in result.stderr


def test_unrouted_layout(write):
    before = write("before.def", def_text())
    after = write("after.def", def_text(nets={name: [] for name in NETS}))
    result = run(before, after)
    assert result.returncode == 1
    assert "no net is routed" in result.stderr


def test_missing_file(write, tmp_path):
    before = write("before.def", def_text())
    result = run(before, tmp_path / "absent.def")
    assert result.returncode == 1
    assert "cannot read" in result.stderr


# ================================================================ expected masks

def test_expect_only(write):
    before = write("before.def", def_text())
    nets = dict(NETS, n_a=[wire.replace("( 2000 2200 ) VIA23", "( 2000 2200 ) via2_wide") for wire in NETS["n_a"]])
    after = write("after.def", def_text(nets=nets))
    assert run(before, after, "--expect-only", "M2,V2,M3").returncode == 0

    result = run(before, after, "--expect-only", "M2,V2")
    assert result.returncode == 2
    assert "M3" in result.stderr

    assert run(before, after, "--expect-only", "M2,V2,m3").returncode == 1

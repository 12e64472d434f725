# ===========================================================================
# test_floorplan_figures.py: band and channel figures of a small DEF
# ===========================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "floorplan_figures.py"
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
MACRO RAMA
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
END RAMA
MACRO RAMB
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
END RAMB
MACRO CELL
  CLASS CORE ;
  SIZE 2 BY 1 ;
END CELL
MACRO BIG
  CLASS CORE ;
  SIZE 2 BY 2 ;
END BIG
MACRO LOGIC
  CLASS CORE ;
  SIZE 4 BY 10 ;
END LOGIC
MACRO TAPCELL_ONE
  CLASS CORE WELLTAP ;
  SIZE 1 BY 1 ;
END TAPCELL_ONE
MACRO FILLER_ONE
  CLASS CORE SPACER ;
  SIZE 1 BY 1 ;
END FILLER_ONE
MACRO DECAP_TWO
  CLASS CORE ;
  SIZE 2 BY 1 ;
END DECAP_TWO
"""


def um(value):
    return int(round(value * UNITS))


# ================================================================ design

def components():
    """A 100 x 60 um core at (5, 5): three facing pairs, two south and one north, and a few cells."""
    placed = [
        ("ram_s0", "RAMA", 20, 5, "FN"), ("ram_s1", "RAMA", 40, 5, "N"),
        ("ram_s2", "RAMB", 54, 5, "FN"), ("ram_s3", "RAMB", 74, 5, "N"),
        ("ram_n0", "RAMA", 20, 45, "FN"), ("ram_n1", "RAMA", 40, 45, "N"),
    ]

    # Band: ten 40 um2 cells, 2 um2 of a cell that crosses into the south channel and a tap
    placed += [(f"logic_{index}", "LOGIC", 60 + 4 * index, 30, "N") for index in range(10)]
    placed += [("cross", "BIG", 35, 24, "N"), ("tap_band", "TAPCELL_ONE", 90, 30, "N")]

    # South channel 0: six 2 um2 cells, a tap, and fill that is not counted
    placed += [(f"cell_{index}", "CELL", 33, 10 + index, "N") for index in range(6)]
    placed += [("tap_channel", "TAPCELL_ONE", 34, 6, "N"), ("fill", "FILLER_ONE", 35, 6, "N"),
               ("decap", "DECAP_TWO", 33, 18, "N")]
    return placed


def def_text(entries, extra=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mini ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(110)} {um(70)} ) ;"]
    for index in range(60):
        lines.append(f"ROW ROW_{index} core {um(5)} {um(5 + index)} {'FS' if index % 2 else 'N'} "
                     f"DO 100 BY 1 STEP {UNITS} 0 ;")
    lines.append(f"COMPONENTS {len(entries) + len(extra)} ;")
    for name, master, x, y, orient in entries:
        status = "FIXED" if master.startswith("RAM") else "PLACED"
        lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {um(x)} {um(y)} ) {orient} ;")
    lines += list(extra)
    lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


# ================================================================ running

@pytest.fixture(scope="module")
def lef(tmp_path_factory):
    path = tmp_path_factory.mktemp("lef") / "mini.lef"
    path.write_text(LEF)
    return path


def run(lef, *arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments), "--lef", str(lef)],
                          capture_output=True, text=True, timeout=60)


def table_row(output, title, first):
    """The columns of the row of a printed table that starts with first."""
    section = output.split(title + "\n", 1)[1].split("\n\n", 1)[0]
    for line in section.splitlines()[1:]:
        columns = re.split(r"\s{2,}", line.strip())
        if columns[0] == first:
            return columns
    raise AssertionError(f"no row {first} under {title}:\n{output}")


@pytest.fixture(scope="module")
def figures(lef, tmp_path_factory):
    path = tmp_path_factory.mktemp("def") / "4_place.def"
    path.write_text(def_text(components()))
    result = run(lef, path)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout


# ================================================================ figures

def test_core_figures(figures):
    # Six macros of 200 um2, each with 108 um2 of keep-out once the core edge clips it
    assert table_row(figures, "Die and core", "core")[1:4] == ["100.000", "60.000", "6,000.0"]
    assert table_row(figures, "Core areas, keep-out 2 um", "macros")[1:3] == ["6", "1,200.0"]
    assert table_row(figures, "Core areas, keep-out 2 um", "keep-outs")[1] == "648.0"
    assert table_row(figures, "Core areas, keep-out 2 um", "left to cells")[1] == "4,152.0"
    assert table_row(figures, "Core areas, keep-out 2 um", "cells")[1:3] == ["17", "416.0"]
    assert table_row(figures, "Core areas, keep-out 2 um", "taps")[1:3] == ["2", "2.0"]
    assert table_row(figures, "Core areas, keep-out 2 um", "fill, not counted")[1:3] == ["2", "3.0"]


def test_band_figures(figures):
    # 100 x 20 um, less 2 um keep-out strips 14 um long, four along the south row and two along the north
    row = re.split(r"\s{2,}", figures.split("Logic band\n", 1)[1].splitlines()[1].strip())
    assert row == ["25.000", "45.000", "20.000", "2,000.0", "168.0", "1,832.0", "402.0", "1.0",
                   f"{100 * 402 / 1832:.2f}"]


def test_channel_figures(figures):
    # 10 x 20 um, less a 2 um keep-out on each side; six cells and half of the crossing one
    row = table_row(figures, "Channels", "south 0")
    assert row == ["south 0", "RAMA / RAMA", "30.000", "40.000", "10.000", "20.000", "200.0", "80.0",
                   "120.0", "14.0", "1.0", f"{100 * 14 / 120:.2f}"]
    assert table_row(figures, "Channels", "south 1")[1] == "RAMB / RAMB"
    assert table_row(figures, "Channels", "north 0")[-1] == "0.00"


def test_gaps(figures):
    section = figures.split("Gaps along the macro rows\n", 1)[1].split("\n\n", 1)[0]
    gaps = [re.split(r"\s{2,}", line.strip()) for line in section.splitlines()[1:]]
    assert [gap[3:] for gap in gaps if gap[0] == "south"] == [
        ["15.000", "core end"], ["10.000", "channel south 0"], ["4.000", "between pairs"],
        ["10.000", "channel south 1"], ["21.000", "core end"]]
    assert [gap[3:] for gap in gaps if gap[0] == "north"] == [
        ["15.000", "core end"], ["10.000", "channel north 0"], ["55.000", "core end"]]


def test_result_line(figures):
    last = figures.strip().splitlines()[-1]
    values = dict(word.split("=") for word in last.split()[2:])
    assert last.startswith("FIGURES ")
    assert values == {
        "core_util_pct": f"{100 * (416 + 2 + 1200) / 6000:.2f}",
        "band_util_pct": f"{100 * 402 / 1832:.2f}",
        "channel_density_min_pct": "0.00",
        "channel_density_max_pct": f"{100 * 14 / 120:.2f}",
    }


def test_halo_option(lef, tmp_path):
    path = tmp_path / "4_place.def"
    path.write_text(def_text(components()))
    result = run(lef, path, "--halo", "1")
    assert result.returncode == 0, result.stderr
    assert table_row(result.stdout, "Channels", "south 0")[7:9] == ["40.0", "160.0"]


# ================================================================ errors

def test_unplaced_component_fails(lef, tmp_path):
    path = tmp_path / "4_place.def"
    path.write_text(def_text(components(), extra=["    - loose CELL ;"]))
    result = run(lef, path)
    assert result.returncode != 0
    assert "loose is not placed" in result.stderr


def test_missing_def_fails(lef, tmp_path):
    good = tmp_path / "4_place.def"
    good.write_text(def_text(components()))
    result = run(lef, good, tmp_path / "none.def")
    assert result.returncode != 0
    assert "none.def" in result.stderr
    assert "FIGURES" in result.stdout


def test_cut_off_def_fails(lef, tmp_path):
    path = tmp_path / "4_place.def"
    path.write_text(def_text(components()).split("END COMPONENTS")[0])
    assert run(lef, path).returncode != 0


def test_missing_lef_fails(tmp_path):
    path = tmp_path / "4_place.def"
    path.write_text(def_text(components()))
    assert run(tmp_path / "none.lef", path).returncode != 0

# ===========================================================================
# test_utilization.py: placed utilization and the floorplan start it reports
# ===========================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "utilization.py"

LEF = """SITE core
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END core
MACRO CELLx1
  CLASS CORE ;
  SIZE 2.0 BY 1.0 ;
END CELLx1
MACRO TAPCELLx1
  CLASS CORE WELLTAP ;
  SIZE 1.0 BY 1.0 ;
END TAPCELLx1
MACRO RAM
  CLASS BLOCK ;
  SIZE 4.0 BY 5.0 ;
END RAM
"""


def placed_def(cells):
    """A 10 x 10 um core with a 20 um2 macro, 10 um2 of taps and 2 um2 a cell."""
    rows = "\n".join(f"ROW ROW_{row} core 0 {row * 1000} N DO 10 BY 1 STEP 1000 0 ;" for row in range(10))
    components = [f"- c{index} CELLx1 + PLACED ( {2000 * (index % 5)} {1000 * (index // 5)} ) N ;"
                  for index in range(cells)]
    components += [f"- tap{row} TAPCELLx1 + FIXED ( 0 {row * 1000} ) N ;" for row in range(10)]
    components.append("- ram RAM + FIXED ( 6000 5000 ) N ;")
    return (f"VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
            f"{rows}\nCOMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")


@pytest.fixture
def inputs(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    return tmp_path


def run(folder, cells, *options):
    layout = folder / "4_place.def"
    layout.write_text(placed_def(cells))
    result = subprocess.run([sys.executable, str(SCRIPT), str(layout), "--lef", str(folder / "cells.lef"), *options],
                            capture_output=True, text=True, timeout=60)
    return result, re.findall(r"^RESULT (\S+) (\S+) (\S+) (PASS|FAIL)$", result.stdout, re.M)


def test_floorplan_start_defaults_to_50(inputs):
    result, results = run(inputs, 17)
    assert results == [("utilization_4_place", "utilization_pct=64.00", "70", "PASS")], result.stdout
    assert "routability bound 70%, floorplan start 50%" in result.stdout


def test_floorplan_start_is_reported_as_given(inputs):
    result, results = run(inputs, 17, "--floorplan-pct", "67")
    assert results == [("utilization_4_place", "utilization_pct=64.00", "70", "PASS")], result.stdout
    assert "routability bound 70%, floorplan start 67%" in result.stdout
    assert result.returncode == 0


def test_bound_stays_70_with_another_start(inputs):
    result, results = run(inputs, 21, "--floorplan-pct", "67")
    assert results == [("utilization_4_place", "utilization_pct=72.00", "70", "FAIL")], result.stdout
    assert result.returncode == 1


@pytest.mark.parametrize("value", ["0", "150", "half"])
def test_floorplan_start_out_of_range_is_refused(inputs, value):
    result, results = run(inputs, 17, "--floorplan-pct", value)
    assert result.returncode == 2 and not results, result.stdout

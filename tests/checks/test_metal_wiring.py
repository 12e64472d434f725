# ===========================================================================
# test_metal_wiring.py: metal change wiring prune and check
# ===========================================================================

import functools
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "metal_wiring.py"
sys.path.insert(0, str(ROOT / "scripts"))

import metal_wiring  # noqa: E402

pytestmark = pytest.mark.skipif(not metal_wiring.TECH_LEF.exists(), reason="ASAP7 LEFs not installed")

# ================================================================ layout

COMPONENTS = {
    "u_drv": ("INVx1_ASAP7_75t_R", (0, 0), "N"),
    "u_drv2": ("INVx1_ASAP7_75t_R", (0, 270), "FS"),
    "u_a": ("INVx1_ASAP7_75t_R", (1080, 0), "N"),
    "u_b": ("BUFx2_ASAP7_75t_R", (1080, 270), "FS"),
}

JUNCTION_X = 540


@functools.cache
def library():
    return metal_wiring.Library([metal_wiring.TECH_LEF] + metal_wiring.CELL_LEFS)


def pin_point(instance, pin):
    """Centre of the largest M1 box of a placed pin, where a VIA12 can land."""
    master, origin, orient = COMPONENTS[instance]
    macro = library().macros[master]
    boxes = [metal_wiring.place(box, origin, orient, macro["size"])
             for layer, box in macro["pins"][pin] if layer == "M1"]
    box = max(boxes, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
    return (box[0] + box[2]) // 2, (box[1] + box[3]) // 2


def wiring(stack=False):
    """Net n_big, with u_drv Y driving u_a A along M2 and u_b A through a branch up M3."""
    drive_x, drive_y = pin_point("u_drv", "Y")
    load_x, _ = pin_point("u_a", "A")
    branch_x, branch_y = pin_point("u_b", "A")
    junction_x = JUNCTION_X

    trunk = [
        f"M1 ( {drive_x} {drive_y} ) VIA12",
        f"M2 ( {drive_x} {drive_y} ) ( {load_x} * )",
        f"M1 ( {load_x} {drive_y} ) VIA12",
    ]
    branch = [
        f"M2 ( {junction_x} {drive_y} ) VIA23",
        f"M3 ( {junction_x} {drive_y} ) ( * {branch_y} )",
        f"M3 ( {junction_x} {branch_y} ) VIA23",
        f"M2 ( {junction_x} {branch_y} ) ( {branch_x} * )",
        f"M1 ( {branch_x} {branch_y} ) VIA12",
    ]
    above = [
        f"M3 ( {junction_x} {branch_y} ) VIA34",
        f"M4 ( {junction_x} {branch_y} ) ( {junction_x + 200} * )",
    ]
    return trunk, branch, above if stack else []


def new_net_wiring():
    """Net n_new from u_drv2 Y to u_b A, one M2 track above the branch of n_big."""
    drive_x, drive_y = pin_point("u_drv2", "Y")
    load_x, load_y = pin_point("u_b", "A")
    track = load_y + 36
    return [
        f"M1 ( {drive_x} {track} ) VIA12",
        f"M2 ( {drive_x} {track} ) ( {load_x} * )",
        f"M1 ( {load_x} {track} ) VIA12",
    ]


def base_nets(stack=False):
    trunk, branch, above = wiring(stack)
    return {"n_big": ([("u_drv", "Y"), ("u_a", "A"), ("u_b", "A")], trunk + branch + above)}


def edited_nets(stack=False, new_wiring=()):
    """Pin u_b A moved to n_new, with the wiring of n_big left as it was."""
    trunk, branch, above = wiring(stack)
    return {
        "n_big": ([("u_drv", "Y"), ("u_a", "A")], trunk + branch + above),
        "n_new": ([("u_drv2", "Y"), ("u_b", "A")], list(new_wiring)),
    }


def def_text(nets, ending=True):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mini ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2160 1080 ) ;",
             "ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;",
             "ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;",
             "VIAS 0 ;", "END VIAS"]

    lines.append(f"COMPONENTS {len(COMPONENTS)} ;")
    for name, (master, (x, y), orient) in COMPONENTS.items():
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    lines.append(f"NETS {len(nets)} ;")
    for name, (pins, paths) in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL")
        lines += [f"      {'+ ROUTED' if index == 0 else 'NEW'} {path}" for index, path in enumerate(paths)]
        lines[-1] += " ;"
    lines.append("END NETS")
    if ending:
        lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def routed_paths(path, net):
    """Wiring of one net in a DEF, one entry per ROUTED or NEW path."""
    text = Path(path).read_text()
    found = re.search(rf"^\s*- {re.escape(net)} .*?;\s*$", text, re.M | re.S)
    assert found, f"{net} not in {path}"
    body = found[0]
    if "+ ROUTED" not in body:
        return []
    wires = body.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", wires)]


def plan_rows(path):
    return [line.split("\t") for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


# ================================================================ running

@pytest.fixture
def write(tmp_path):
    def writer(name, text):
        path = tmp_path / name
        path.write_text(text)
        return path
    return writer


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True, timeout=60)


def prune(write, tmp_path, base, edited, names, windows=""):
    nets = write("nets.txt", "\n".join(names) + "\n")
    window_file = write("windows.tsv", "# net\tx um\ty um\tradius um\treason\n" + windows)
    out, plan, report = tmp_path / "out.def", tmp_path / "plan.tsv", tmp_path / "report.txt"
    result = run("prune", base, edited, nets, window_file, out, plan, report)
    return result, out, plan


def report_row(tmp_path, net):
    lines = (tmp_path / "report.txt").read_text().splitlines()
    return next(line.split() for line in lines if line.split()[:1] == [net])


def fails(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]


# ================================================================ check

def test_check_connected_net(write):
    layout = write("base.def", def_text(base_nets()))
    result = run("check", layout, write("nets.txt", "n_big\n"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert fails(result) == []
    assert result.stdout.startswith("pass  n_big: 3 pins, 8 shapes, 1 part")


def test_check_open_net(write):
    trunk, branch, _ = wiring()
    pins = base_nets()["n_big"][0]
    nets = {"n_big": (pins, trunk + branch[:3] + branch[4:])}
    result = run("check", write("open.def", def_text(nets)), write("nets.txt", "n_big\n"))
    assert result.returncode == 1
    assert fails(result) == ["FAIL n_big: 2 parts"]


def test_check_wire_on_moved_pin(write):
    # n_new has its own wiring, so the old branch of n_big on u_b A is the only fault
    layout = write("edited.def", def_text(edited_nets(new_wiring=new_net_wiring())))
    result = run("check", layout, write("nets.txt", "n_big\nn_new\n"))
    assert result.returncode == 1
    assert fails(result) == ["FAIL n_big: wire on pin u_b A of net n_new"]
    assert "pass  n_new: 2 pins, 3 shapes, 1 part" in result.stdout


# ================================================================ prune

def test_prune_branch_of_moved_pin(write, tmp_path):
    base = write("base.def", def_text(base_nets()))
    edited = write("edited.def", def_text(edited_nets()))
    result, out, plan = prune(write, tmp_path, base, edited, ["n_big", "n_new"])
    assert result.returncode == 0, result.stdout + result.stderr

    trunk, branch, _ = wiring()
    assert routed_paths(out, "n_big") == trunk
    assert routed_paths(out, "n_new") == []
    assert plan_rows(plan) == [["route", "n_new", "n_new", "", ""]]

    checked = run("check", out, write("only_big.txt", "n_big\n"))
    assert checked.returncode == 0, checked.stdout + checked.stderr


def test_prune_keeps_wiring_from_v3_up(write, tmp_path):
    base = write("base.def", def_text(base_nets(stack=True)))
    edited = write("edited.def", def_text(edited_nets(stack=True)))
    result, out, plan = prune(write, tmp_path, base, edited, ["n_big", "n_new"])
    assert result.returncode == 0, result.stdout + result.stderr

    trunk, branch, above = wiring(stack=True)
    # The M3 under the VIA34 stays as a stub, and the pin end of the branch goes
    assert routed_paths(out, "n_big") == trunk + branch[:2] + above
    row = report_row(tmp_path, "n_big")
    assert row[-2:] == ["0.47", "1"]

    checked = run("check", out, write("only_big.txt", "n_big\n"))
    assert checked.returncode == 0, checked.stdout + checked.stderr


# ================================================================ rip-up windows

def test_window_on_junction_wire(write, tmp_path):
    base = write("base.def", def_text(base_nets()))
    drive_x, drive_y = pin_point("u_drv", "Y")
    window = f"n_big\t{(drive_x + JUNCTION_X) / 2000:.3f}\t{drive_y / 1000:.3f}\t0.02\ttrunk over a blocked track\n"
    result, out, plan = prune(write, tmp_path, base, base, ["n_big"], window)
    assert result.returncode == 0, result.stdout + result.stderr

    # The driver end loses its only wire and is left as a loose pin
    trunk, branch, _ = wiring()
    load_x, _ = pin_point("u_a", "A")
    assert routed_paths(out, "n_big") == [f"M2 ( {JUNCTION_X} {drive_y} ) ( {load_x} * )", trunk[2]] + branch
    rows = plan_rows(plan)
    assert len(rows) == 1
    kind, net, routed_as, loose, anchors = rows[0]
    assert (kind, net, loose) == ("connect", "n_big", "u_drv/Y")
    assert routed_as.startswith(metal_wiring.BRANCH_PREFIX)
    assert re.fullmatch(r"M[23]:\d+:\d+:[HV]", anchors)
    row = report_row(tmp_path, "n_big")
    assert row[1:6] + row[-1:] == ["3", "0", "0", "9", "2", "2"]

    checked = run("check", out, write("only_big.txt", "n_big\n"))
    assert checked.returncode == 1
    assert "FAIL n_big: 2 parts" in fails(checked)


def test_window_on_unlisted_net(write, tmp_path):
    base = write("base.def", def_text(base_nets()))
    result, out, plan = prune(write, tmp_path, base, base, ["n_big"], "n_other\t0.3\t0.135\t0.02\tnot changed\n")
    assert result.returncode == 1
    assert "window on net n_other" in result.stderr
    assert not out.exists()


# ================================================================ bad inputs

def test_missing_end_design(write, tmp_path):
    cut = write("cut.def", def_text(base_nets(), ending=False))
    result = run("check", cut, write("nets.txt", "n_big\n"))
    assert result.returncode == 1
    assert "does not end with END DESIGN" in result.stderr

    result, out, plan = prune(write, tmp_path, cut, cut, ["n_big"])
    assert result.returncode == 1
    assert "does not end with END DESIGN" in result.stderr
    assert not out.exists()


# ================================================================ net names

def test_check_escaped_net_name(write):
    nets = {"bus\\[2\\]": base_nets()["n_big"]}
    result = run("check", write("bus.def", def_text(nets)), write("nets.txt", "bus[2]\n"))
    assert result.returncode == 0, result.stderr

#!/usr/bin/env python3
# ===========================================================================
# liberty_check.py: Liberty view arcs against the routed block's timing
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "view_timing.tcl"
SHOWN = 10
TIME_LIMIT_S = 1800

# The view prints 0.01 ps, and the layout tool's timer and sta agree to
# 0.2 ps on every arc of the block, so an arc may differ by 0.5 ps. The
# layout tool writes the arcs that rest on late data delays (setup and late
# clock-to-output) above what its own timer gives for the same paths, by up
# to 1.02 ps at the slow corner, 0.79 at typical and 0.60 at fast, never
# below. Those arcs may therefore lie up to 1.5 ps above the block, never
# more than 0.5 ps below it. A table entry edited by hand, or a view from
# another corner, layout or delay model, is off by more.
TOLERANCE_PS = 0.5
LATE_TOLERANCE_PS = 1.5
LATE_KINDS = ("setup", "late")

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


class Unreadable(Exception):
    pass


# ================================================================ Liberty

def groups(text):
    """Nested (name, argument, attributes, children) groups of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;)')
    root = ("root", "", {}, [])
    stack, at = [root], 0
    while True:
        match = token.match(text, at)
        if not match:
            if text[at:].strip():
                raise Unreadable(f"cannot parse near: {text[at:at + 60].strip()!r}")
            break
        at = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
            if not stack:
                raise Unreadable("unbalanced braces")
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1][2].setdefault(match.group(6), []).append(match.group(7))
    if len(stack) != 1:
        raise Unreadable("the file ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def first_entry(table, templates, zero_axes):
    """The table's first entry, after checking that its axes start where the block was timed."""
    name, template, attributes, _ = table
    values = attributes.get("values")
    if not values:
        raise Unreadable(f"{name} has no values")
    axes = {key: numbers(attributes[key][0]) for key in ("index_1", "index_2") if key in attributes}
    if template in templates:
        for key, (variable, points) in templates[template].items():
            axes.setdefault(key, points)
            if variable in zero_axes and axes[key][0] != 0:
                raise Unreadable(f"{name} starts its {variable} axis at {axes[key][0]}, not 0")
    return numbers(values[0])[0], axes


def view_arcs(path, cell):
    """{(kind, port, edge, clock): value} of the view, with the first load point of each output."""
    root = groups(Path(path).read_text(errors="replace"))
    library = next((group for group in root[3] if group[0] == "library"), None)
    if library is None:
        raise Unreadable("no library group")
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1]] = {key: (group[2].get(f"variable_{key[-1]}"), numbers(group[2][key][0]))
                                   for key in ("index_1", "index_2") if key in group[2]}
    found = [group for group in library[3] if group[0] == "cell" and group[1] == cell]
    if not found:
        raise Unreadable(f"no cell {cell}")
    pins = []
    for group in found[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [member for member in group[3] if member[0] == "pin"]
    arcs, loads, unknown = {}, {}, []
    for _, port, attributes, children in pins:
        for timing in (child for child in children if child[0] == "timing"):
            kind_name = timing[2].get("timing_type", "combinational")
            clock = timing[2].get("related_pin", "")
            tables = {child[0]: child for child in timing[3]}
            if kind_name in CHECKS:
                for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in tables:
                        value, _ = first_entry(tables[table], templates,
                                               ("related_pin_transition", "constrained_pin_transition"))
                        arcs[CHECKS[kind_name], port, edge, clock] = value
            elif kind_name == "rising_edge":
                kind = "early" if "sdf_cond" in timing[2] else "late"
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in tables:
                        value, axes = first_entry(tables[table], templates, ("input_net_transition",))
                        arcs[kind, port, edge, clock] = value
                        loads[port] = axes
            elif kind_name not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                unknown.append(f"{port} {kind_name} from {clock}")
        if attributes.get("direction") == "output" and port in loads:
            own = float(attributes.get("capacitance", "nan"))
            for key, points in loads[port].items():
                if templates and key == "index_2" and not abs(points[0] - own) <= 0.001:
                    raise Unreadable(f"{port} tables start at {points[0]} fF, not at its own {own} fF")
    return arcs, unknown


# ================================================================ block timing

def block_arcs(sdc, libraries, netlist, spef, top, sta, table):
    env = {**os.environ, "READ_LIBS": " ".join(libraries), "READ_NETLIST": str(netlist), "READ_SPEF": str(spef),
           "READ_TOP": top, "VIEW_SDC": str(sdc), "VIEW_OUT": str(table)}
    try:
        run = subprocess.run([sta, "-no_splash", "-threads", "1", "-exit", str(SCRIPT)], env=env,
                             capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"the timing run did not finish: {error}")
    if "== done" not in run.stdout:
        raise Unreadable(f"the timing run ended early (exit {run.returncode}): {(run.stdout + run.stderr)[-400:]}")
    return block_arcs_from(table)


def clock_period(sdc, clock):
    """The period of a clock as the hand-off SDC creates it."""
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"create_clock\s.*-name\s+(\S+)\s.*-period\s+([-\d.eE+]+)", line)
        if match and match[1] == clock:
            return float(match[2])
    raise Unreadable(f"{sdc} creates no clock {clock}")


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty views with the routed block's timing.")
    parser.add_argument("views", help="folder with rmsc_<corner>.lib and rmsc_func_<corner>.sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", default="rmsc")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"),
                        help="the cell Liberty files of a corner, separated by spaces")
    parser.add_argument("--work", required=True, help="folder for the timing tables")
    parser.add_argument("--block-arcs", nargs=2, action="append", default=[], metavar=("CORNER", "TABLE"),
                        help="a timing table already made, instead of a timing run")
    parser.add_argument("--period-ps", type=float, help="clk period that the views must have been made for")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    views, work = Path(arguments.views), Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    given = dict(arguments.block_arcs)
    corners = [corner for corner, _ in arguments.liberty] + [corner for corner in given if corner not in
                                                             dict(arguments.liberty)]
    libraries = {corner: files.split() for corner, files in arguments.liberty}

    def measure(corner):
        try:
            if corner in given:
                return block_arcs_from(given[corner]), None
            return block_arcs(views / f"rmsc_func_{corner}.sdc", libraries[corner], arguments.netlist,
                              arguments.spef, arguments.top, arguments.sta, work / f"block_arcs_{corner}.txt"), None
        except (OSError, ValueError, Unreadable) as error:
            return None, error

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        measured = dict(zip(corners, pool.map(measure, corners)))

    status = 0
    for corner in corners:
        block, error = measured[corner]
        lib = views / f"rmsc_{corner}.lib"
        print(f"{lib}")
        try:
            if error:
                raise error
            if arguments.period_ps is not None:
                period = clock_period(views / f"rmsc_func_{corner}.sdc", "clk")
                if abs(period - arguments.period_ps) > 0.001:
                    raise Unreadable(f"the views were made for a clk period of {period} ps, not {arguments.period_ps} ps")
            view, unknown = view_arcs(lib, arguments.top)
        except (OSError, ValueError, Unreadable) as failure:
            print(f"  cannot be compared: {failure}")
            print(f"RESULT liberty_{corner} worst_gap_ps=unknown {TOLERANCE_PS} FAIL")
            print(f"RESULT liberty_late_{corner} worst_gap_ps=unknown {LATE_TOLERANCE_PS} FAIL")
            status = 1
            continue
        counts = {kind: sum(1 for key in view if key[0] == kind) for kind in ("setup", "hold", "late", "early")}
        print(f"  {counts['setup']} setup, {counts['hold']} hold, {counts['late']} late and {counts['early']} early "
              f"clock-to-output arcs")

        # Arcs on late data above the block, apart from the rest
        shared = set(view) & set(block)
        above = {key for key in shared if key[0] in LATE_KINDS and view[key] > block[key]}
        for key_name, chosen, limit in ((f"liberty_{corner}", shared - above, TOLERANCE_PS),
                                        (f"liberty_late_{corner}", above, LATE_TOLERANCE_PS)):
            faults = []
            if key_name == f"liberty_{corner}":
                faults += [f"arc {entry} of the view is not compared" for entry in unknown]
                faults += [f"{' '.join(key)} is in the view only" for key in sorted(set(view) - set(block))]
                faults += [f"{' '.join(key)} is in the block only ({block[key]:.2f} ps)"
                           for key in sorted(set(block) - set(view))]
            gaps = sorted(((abs(view[key] - block[key]), key) for key in chosen), reverse=True)
            worst = gaps[0][0] if gaps else 0.0
            faults += [f"{' '.join(key)}: view {view[key]:.2f} ps, block {block[key]:.2f} ps"
                       for gap, key in gaps if gap > limit]
            for fault in faults[:SHOWN]:
                print(f"  {fault}")
            if len(faults) > SHOWN:
                print(f"  and {len(faults) - SHOWN} more")
            verdict = "PASS" if shared and not faults else "FAIL"
            print(f"RESULT {key_name} worst_gap_ps={worst:.2f} {limit} {verdict}")
            status |= verdict == "FAIL"
    return 1 if status else 0


def block_arcs_from(table):
    arcs = {}
    for line in Path(table).read_text().splitlines():
        kind, port, edge, clock, value = line.split()
        arcs[kind, port, edge, clock] = float(value)
    return arcs


if __name__ == "__main__":
    sys.exit(main())

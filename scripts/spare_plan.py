#!/usr/bin/env python3
# ===========================================================================
# spare_plan.py: spare-cell clusters placed in the fill of a layout
# ===========================================================================
"""Place spare-cell clusters in the free rows of a routed layout.

Every cluster takes the cells of the mix file, each on fill or decap sites
near the cluster's grid point, so that no logic, tap or clock cell moves.
The plan, the fill that gives way and the figures of the specification are
written to the output folder.

    spare_plan.py ROUTED.def MIX.tsv GRID.tsv OUT_DIR --lef A.lef --lef B.lef
"""

import argparse
import bisect
import re
import sys
from pathlib import Path

import numpy as np

FILL_PREFIX = "FILLER_"
NON_LOGIC = ("TAPCELL", "FILLER", "DECAP", "fakeram")

# A row holds about seven M2 tracks, two of them under the rails. A spare
# under two M2 wires that cross its whole width, or three M2 wires or M2
# landings of V2 cuts anywhere over it, may find no access to its pins once
# those wires are held. A cell that draws on M2 itself (the scan flop) needs
# a span with no M2 wire at all. Where M3 and M4 wires pass over the span
# more densely than 12 a micron, the tie net could not be routed in.
M2_ACROSS_LIMIT = 2
M2_OVER_LIMIT = 3
UPPER_DENSITY = 12


class PlanError(Exception):
    pass


# ---------------------------------------------------------------- inputs
def read_lef_sizes(paths):
    """Size of every cell, and the cells that draw on M2 themselves."""
    sizes = {}
    m2_cells = set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name is not None:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:2] == ["LAYER", "M2"] and name is not None:
                m2_cells.add(name)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not sizes:
        raise PlanError("no cell sizes in the LEF files")
    return sizes, m2_cells


def route_shapes(statement, wiring):
    """M1 and M2 segments and V1 cuts of one net's regular wiring."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            word = tokens[index]
            if word == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                end = tokens.index(")", index)
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None and layer in ("M1", "M2", "M3", "M4"):
                    wiring[layer].append((min(previous[0], x), min(previous[1], y),
                                          max(previous[0], x), max(previous[1], y)))
                previous = (x, y)
                index = end + 1
            elif word == "RECT":
                index = tokens.index(")", index) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word in ("TAPER", "VIRTUAL"):
                index += 1
            else:
                if word.startswith("VIA12") and previous is not None:
                    wiring["V1"].append(previous)
                elif word.startswith("VIA23") and previous is not None:
                    wiring["V2"].append(previous)
                index += 1


def read_def(path):
    units = None
    rows = []
    components = []
    section = None
    expected = None
    pending = ""
    ended = False
    wiring = {"M1": [], "M2": [], "M3": [], "M4": [], "V1": [], "V2": []}
    statement = ""
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END":
                    if len(components) != expected:
                        raise PlanError(f"{path}: {len(components)} components against {expected} in the header")
                    section = None
                    continue
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                match = component.match(pending.strip())
                if not match:
                    raise PlanError(f"{path}: unread component line: {pending.strip()[:120]}")
                name, master, status, x, y, orient = match.groups()
                components.append((name, master, status, int(x), int(y), orient))
                pending = ""
                continue
            if section == "NETS":
                if words[0] == "END":
                    section = None
                    continue
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    route_shapes(statement, wiring)
                    statement = ""
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                             "count": int(words[7]), "step": int(words[11])})
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
                expected = int(words[1])
            elif words[0] == "NETS":
                section = "NETS"
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
    if units is None or not rows or not components or not ended:
        raise PlanError(f"{path}: units, rows, components or END DESIGN missing")
    return units, rows, components, wiring


def read_mix(path):
    mix = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        kind, master, count = line.split()
        mix.append((kind, master, int(count)))
    return mix


def read_grid(path):
    points = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, x, y = line.split()
        points.append((name, float(x), float(y)))
    return points


# ---------------------------------------------------------------- free runs
def free_runs(rows, components, sizes, units):
    """Runs of abutting fill and decap cells in each row, in database units."""
    by_row = {}
    for name, master, status, x, y, orient in components:
        if name.startswith(FILL_PREFIX):
            width = round(sizes[master][0] * units)
            by_row.setdefault(y, []).append((x, x + width, name))
    row_at = {row["y"]: row for row in rows}
    runs = []
    for y, cells in by_row.items():
        if y not in row_at:
            raise PlanError(f"fill cell at y {y} on no row")
        cells.sort()
        start, end, names = cells[0][0], cells[0][1], [cells[0]]
        for cell in cells[1:]:
            if cell[0] == end:
                end = cell[1]
                names.append(cell)
            else:
                runs.append({"y": y, "x0": start, "x1": end, "cells": names, "orient": row_at[y]["orient"]})
                start, end, names = cell[0], cell[1], [cell]
        runs.append({"y": y, "x0": start, "x1": end, "cells": names, "orient": row_at[y]["orient"]})
    return runs


class Wiring:
    """Other nets' wiring over each row, which can shut a new cell's pins in."""

    def __init__(self, wiring, rows, height):
        self.height = height
        self.rows = {row["y"]: {"M1": [], "M2": [], "V1": [], "upper": []} for row in rows}
        starts = sorted(self.rows)
        for layer, kind in (("M1", "M1"), ("M3", "upper")):
            for x0, y0, x1, y1 in wiring[layer]:
                for y in starts[max(0, bisect.bisect_right(starts, y0) - 1):bisect.bisect_right(starts, y1)]:
                    self.rows[y][kind].append((x0, x1))
        for layer, kind in (("M2", "M2"), ("M4", "upper")):
            for x0, y0, x1, y1 in wiring[layer]:
                y = starts[max(0, bisect.bisect_right(starts, y0) - 1)]
                self.rows[y][kind].append((x0, x1))
        for x, y in wiring["V1"]:
            y = starts[max(0, bisect.bisect_right(starts, y) - 1)]
            self.rows[y]["V1"].append((x, x))
        for x, y in wiring["V2"]:
            y = starts[max(0, bisect.bisect_right(starts, y) - 1)]
            self.rows[y]["M2"].append((x, x))

    def blocked(self, y, x0, x1, margin, own_m2):
        """A cut or M1 wire at the span, or M2 over most of its tracks."""
        row = self.rows[y]
        for kind in ("M1", "V1"):
            if any(a <= x1 + margin and b >= x0 - margin for a, b in row[kind]):
                return True
        across = sum(1 for a, b in row["M2"] if a <= x0 and b >= x1)
        over = sum(1 for a, b in row["M2"] if a <= x1 + margin and b >= x0 - margin)
        upper = sum(1 for a, b in row["upper"] if a <= x1 + margin and b >= x0 - margin)
        if upper > UPPER_DENSITY * (x1 - x0 + 2 * margin) / 1000:
            return True
        if own_m2:
            return over > 0
        return across >= M2_ACROSS_LIMIT or over >= M2_OVER_LIMIT



def take(runs, width, cx, cy, height, step, wiring, own_m2):
    """Cut a segment of the given width from the nearest free run whose pins stay open."""
    candidates = []
    for index, run in enumerate(runs):
        if run["x1"] - run["x0"] < width:
            continue
        x = min(max(cx - width // 2, run["x0"]), run["x1"] - width)
        x = run["x0"] + (x - run["x0"]) // step * step
        distance = abs(x + width / 2 - cx) + abs(run["y"] + height / 2 - cy)
        candidates.append((distance, index, x))
    candidates.sort()
    best = None
    for distance, index, x in candidates:
        run = runs[index]
        for shift in range(0, run["x1"] - run["x0"] - width + 1, step):
            for start in (x - shift, x + shift):
                if run["x0"] <= start <= run["x1"] - width and \
                        not wiring.blocked(run["y"], start, start + width, step, own_m2):
                    best = (distance, index, start)
                    break
            if best:
                break
        if best:
            break
    if best is None:
        raise PlanError(f"no open free run of width {width}")
    distance, index, x = best
    run = runs.pop(index)
    if x > run["x0"]:
        runs.append({**run, "x1": x, "cells": run["cells"]})
    if x + width < run["x1"]:
        runs.append({**run, "x0": x + width, "cells": run["cells"]})
    return run, x


# ---------------------------------------------------------------- plan
def plan(def_path, mix, grid, sizes, m2_cells):
    units, rows, components, wires = read_def(def_path)
    step = rows[0]["step"]
    height = round(sizes[mix[0][1]][1] * units)
    runs = free_runs(rows, components, sizes, units)
    wiring = Wiring(wires, rows, height)
    placed = []
    removed = set()
    for cluster, (point, px, py) in enumerate(grid):
        cx, cy = round(px * units), round(py * units)
        cells = [(kind, master, f"spare_{point}_{kind}{index}")
                 for kind, master, count in mix for index in range(count)]
        # The tie cell, root of the cluster's tie net, takes the place
        # nearest the grid point, and then the widest cells go first.
        cells.sort(key=lambda cell: (cell[0] != "tie", -sizes[cell[1]][0]))
        for kind, master, name in cells:
            width = round(sizes[master][0] * units)
            if width % step:
                raise PlanError(f"{master} is not a whole number of sites")
            run, x = take(runs, width, cx, cy, height, step, wiring, master in m2_cells)
            for x0, x1, fill in run["cells"]:
                if x0 < x + width and x1 > x:
                    removed.add(fill)
            placed.append({"cluster": point, "kind": kind, "name": name, "master": master,
                           "x": x, "y": run["y"], "orient": run["orient"], "width": width})
    return units, components, placed, removed


def farthest(components, placed, sizes, units):
    """Farthest logic cell from the nearest spare of each kind, in um."""
    logic = np.array([(x + sizes[master][0] * units / 2, y + sizes[master][1] * units / 2)
                      for name, master, status, x, y, orient in components
                      if not master.startswith(NON_LOGIC)]) / units
    figures = {}
    for kind in sorted({cell["kind"] for cell in placed}):
        spares = np.array([(cell["x"] + cell["width"] / 2, cell["y"]) for cell in placed
                           if cell["kind"] == kind]) / units
        nearest = np.full(len(logic), np.inf)
        for spare in spares:
            nearest = np.minimum(nearest, np.abs(logic - spare).sum(axis=1))
        figures[kind] = (len(spares), float(nearest.max()))
    return len(logic), figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed_def")
    parser.add_argument("mix")
    parser.add_argument("grid")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    try:
        sizes, m2_cells = read_lef_sizes(args.lef)
        mix = read_mix(args.mix)
        grid = read_grid(args.grid)
        for kind, master, count in mix:
            if master not in sizes:
                raise PlanError(f"{master} is in no LEF")
        units, components, placed, removed = plan(args.routed_def, mix, grid, sizes, m2_cells)
        logic_count, distances = farthest(components, placed, sizes, units)
    except (PlanError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare plan failed: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "spare_cells.tsv", "w") as handle:
        for cell in placed:
            handle.write(f"{cell['name']}\t{cell['master']}\t{cell['x']}\t{cell['y']}\t{cell['orient']}\t{cell['cluster']}\t{cell['kind']}\n")
    (out / "removed_fill.txt").write_text("".join(f"{name}\n" for name in sorted(removed)))

    spares = [cell for cell in placed if cell["kind"] != "tie"]
    area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in placed)
    lines = [
        f"clusters {len(grid)}",
        f"logic_cells {logic_count}",
        f"spare_cells {len(spares)}",
        f"spare_share_pct {100 * len(spares) / logic_count:.2f}",
        f"tie_cells {len(placed) - len(spares)}",
        f"area_um2 {area:.2f}",
        f"fill_removed {len(removed)}",
    ]
    for kind, (count, distance) in distances.items():
        lines.append(f"farthest_um {kind} {count} {distance:.1f}")
    (out / "spare_figures.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

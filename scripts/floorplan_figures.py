#!/usr/bin/env python3
# ===========================================================================
# floorplan_figures.py: die, core, band and channel figures of a DEF
# ===========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

HALO_UM = 2.0
LEF_FOLDER = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
FILL = re.compile(r"^(FILLER|DECAP)")
PLACED = ("PLACED", "FIXED", "COVER")

# DEF orientations whose box is turned by a quarter
TURNED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


# ================================================================ LEF

def read_library(paths):
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^\s*(?:MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    if not masters:
        raise Unreadable("the LEF files hold no sizes")
    return masters


# ================================================================ DEF

def statements(handle):
    """Each statement of a DEF as its words, without the ';'. END lines come alone."""
    words = []
    for line in handle:
        for word in line.split():
            if word.startswith("#"):
                break
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.endswith("\\;"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
                if len(words) == 2 and words[0] == "END":
                    yield words
                    words = []


class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.units = None
        self.die = None
        self.core = None
        self.macros = []         # (name, master, orient, box)
        self.cells = []          # boxes
        self.taps = []           # boxes
        self.not_counted = 0
        self.not_counted_area = 0
        self.read(masters)

    def read(self, masters):
        try:
            handle = open(self.path, errors="replace")
        except OSError as error:
            raise Unreadable(f"cannot read it ({error.strerror})")
        rows = []
        declared = None
        found = 0
        in_components = finished = False
        with handle:
            try:
                for words in statements(handle):
                    if not words:
                        continue
                    key = words[0]
                    if in_components:
                        if words == ["END", "COMPONENTS"]:
                            finished = True
                            break
                        if key == "-":
                            self.add_component(words, masters)
                            found += 1
                    elif key == "UNITS":
                        self.units = int(float(words[3]))
                    elif key == "DIEAREA":
                        numbers = [int(float(word)) for word in words[1:] if word not in "()"]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif key == "ROW":
                        rows.append(words)
                    elif key == "COMPONENTS":
                        if self.units is None:
                            raise Unreadable("no UNITS ahead of the COMPONENTS")
                        declared = int(words[1])
                        in_components = True
            except (IndexError, ValueError) as error:
                raise Unreadable(f"cannot parse it ({error})")
        if not finished:
            raise Unreadable("no complete COMPONENTS section")
        if found != declared:
            raise Unreadable(f"{declared} components declared, {found} found")
        if self.die is None:
            raise Unreadable("no DIEAREA")
        self.core = self.row_extent(rows, masters)
        if not self.macros:
            raise Unreadable("no macro")

    def size(self, master, masters):
        if master not in masters:
            raise Unreadable(f"master {master} is in no LEF")
        width, height, kind = masters[master]
        return round(width * self.units), round(height * self.units), kind

    def row_extent(self, rows, masters):
        if not rows:
            raise Unreadable("no ROW")
        x_low = y_low = float("inf")
        x_high = y_high = float("-inf")
        for words in rows:
            width, height, _ = self.size(words[2], masters)
            x, y = int(words[3]), int(words[4])
            count_x = count_y = 1
            step_x = step_y = 0
            if "DO" in words:
                at = words.index("DO")
                count_x, count_y = int(words[at + 1]), int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                step_x, step_y = int(words[at + 1]), int(words[at + 2])
            x_low, y_low = min(x_low, x), min(y_low, y)
            x_high = max(x_high, x + (count_x - 1) * step_x + width)
            y_high = max(y_high, y + (count_y - 1) * step_y + height)
        return (x_low, y_low, x_high, y_high)

    def add_component(self, words, masters):
        name, master = words[1], words[2]
        width, height, kind = self.size(master, masters)
        place = next((at for at, word in enumerate(words) if word in PLACED), None)
        if place is None:
            raise Unreadable(f"component {name} is not placed")
        x, y = int(words[place + 2]), int(words[place + 3])
        orient = words[place + 5]
        if orient in TURNED:
            width, height = height, width
        box = (x, y, x + width, y + height)

        if kind == "BLOCK":
            self.macros.append((name, master, orient, box))
        elif kind == "CORE" and master.startswith("TAPCELL"):
            self.taps.append(box)
        elif kind == "CORE" and not FILL.match(master):
            self.cells.append(box)
        else:
            self.not_counted += 1
            self.not_counted_area += width * height

    def um(self, value):
        return value / self.units

    def um2(self, value):
        return value / self.units / self.units


# ================================================================ geometry

def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def clip(box, region):
    return (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def union_area(boxes):
    boxes = [box for box in boxes if area(box) > 0]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        length, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        total += length * (right - left)
    return total


def covered(boxes, region):
    return sum(area(clip(box, region)) for box in boxes
               if box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1])


# ================================================================ figures

class Region:
    def __init__(self, name, box, layout, keep_outs, masters=""):
        self.name = name
        self.masters = masters
        self.box = box
        self.area = area(box)
        self.keep_out = union_area([clip(keep_out, box) for keep_out in keep_outs])
        self.free = self.area - self.keep_out
        self.cells = covered(layout.cells, box)
        self.taps = covered(layout.taps, box)
        self.density = 100.0 * self.cells / self.free if self.free > 0 else None


def figures(layout, halo):
    core = layout.core
    middle = (core[1] + core[3]) / 2
    keep_outs = [clip(grow(box, halo), core) for _, _, _, box in layout.macros]
    macro_area = sum(area(box) for _, _, _, box in layout.macros)
    blocked = union_area(keep_outs)
    keep_out_area = blocked - union_area([clip(box, core) for _, _, _, box in layout.macros])

    # Macro rows
    rows = {"north": [], "south": []}
    for macro in layout.macros:
        box = macro[3]
        rows["north" if (box[1] + box[3]) / 2 > middle else "south"].append(macro)
    for side in rows:
        if not rows[side]:
            raise Unreadable(f"no macro stands in the {side} row")
        rows[side].sort(key=lambda macro: macro[3][0])

    # Logic band
    band_low = max(macro[3][3] for macro in rows["south"])
    band_high = min(macro[3][1] for macro in rows["north"])
    if band_high <= band_low:
        raise Unreadable("the macro rows leave no band between them")
    band = Region("band", (core[0], band_low, core[2], band_high), layout, keep_outs)

    # Channels and other gaps
    channels = []
    gaps = []
    for side in ("north", "south"):
        macros = rows[side]
        gaps.append((side, core[0], macros[0][3][0], "core end"))
        for west, east in zip(macros, macros[1:]):
            if west[2] == "FN" and east[2] == "N":
                name = f"{side} {sum(1 for channel in channels if channel.name.startswith(side))}"
                box = (west[3][2], max(west[3][1], east[3][1]), east[3][0], min(west[3][3], east[3][3]))
                channels.append(Region(name, box, layout, keep_outs, f"{west[1]} / {east[1]}"))
                kind = f"channel {name}"
            elif west[2] == "N" and east[2] == "FN":
                kind = "between pairs"
            else:
                kind = "gap"
            gaps.append((side, west[3][2], east[3][0], kind))
        gaps.append((side, macros[-1][3][2], core[2], "core end"))

    return {
        "macro_area": macro_area,
        "keep_out_area": keep_out_area,
        "left": area(core) - blocked,
        "band": band,
        "channels": channels,
        "gaps": gaps,
    }


# ================================================================ printing

def table(header, rows, left=(0,)):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column in left else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return "\n".join(lines)


def percent(value):
    return "-" if value is None else f"{value:.2f}"


def report(layout, halo):
    result = figures(layout, round(halo * layout.units))
    um, um2 = layout.um, layout.um2
    die, core = layout.die, layout.core
    cell_area = sum(area(box) for box in layout.cells)
    tap_area = sum(area(box) for box in layout.taps)
    core_util = 100.0 * (cell_area + tap_area + result["macro_area"]) / area(core)
    cell_share = 100.0 * cell_area / result["left"] if result["left"] > 0 else None

    print(layout.path)
    print()
    rows = []
    for label, box in (("die", die), ("core", core)):
        width, height = um(box[2] - box[0]), um(box[3] - box[1])
        rows.append([label, f"{width:.3f}", f"{height:.3f}", f"{um2(area(box)):,.1f}", f"{width / height:.4f}"])
    print("Die and core")
    print(table(["", "width um", "height um", "area um2", "width:height"], rows))
    print(f"  core from ({um(core[0]):.3f}, {um(core[1]):.3f}) to ({um(core[2]):.3f}, {um(core[3]):.3f}) um")
    print()

    rows = []
    for label, count, value in (("macros", len(layout.macros), result["macro_area"]),
                                ("keep-outs", "", result["keep_out_area"]),
                                ("left to cells", "", result["left"]),
                                ("cells", len(layout.cells), cell_area),
                                ("taps", len(layout.taps), tap_area)):
        rows.append([label, count, f"{um2(value):,.1f}", f"{100.0 * value / area(core):.2f}"])
    rows.append(["fill, not counted", layout.not_counted, f"{um2(layout.not_counted_area):,.1f}", ""])
    print(f"Core areas, keep-out {halo:g} um")
    print(table(["", "count", "area um2", "of core %"], rows))
    print(f"  utilization {core_util:.2f}% of the core (cells, taps and macros)")
    print(f"  cells fill {percent(cell_share)}% of the area left to them")
    print()

    band = result["band"]
    print("Logic band")
    print(table(["y from um", "y to um", "height um", "area um2", "keep-outs um2", "left um2",
                 "cells um2", "taps um2", "utilization %"], [
        [f"{um(band.box[1]):.3f}", f"{um(band.box[3]):.3f}", f"{um(band.box[3] - band.box[1]):.3f}",
         f"{um2(band.area):,.1f}", f"{um2(band.keep_out):,.1f}", f"{um2(band.free):,.1f}",
         f"{um2(band.cells):,.1f}", f"{um2(band.taps):,.1f}", percent(band.density)],
    ], left=()))
    print()

    print("Channels")
    rows = []
    for channel in result["channels"]:
        box = channel.box
        rows.append([channel.name, channel.masters,
                     f"{um(box[0]):.3f}", f"{um(box[2]):.3f}", f"{um(box[2] - box[0]):.3f}", f"{um(box[3] - box[1]):.3f}",
                     f"{um2(channel.area):,.1f}", f"{um2(channel.keep_out):,.1f}", f"{um2(channel.free):,.1f}",
                     f"{um2(channel.cells):,.1f}", f"{um2(channel.taps):,.1f}", percent(channel.density)])
    if rows:
        print(table(["channel", "masters, west / east", "x from um", "x to um", "width um", "height um", "area um2",
                     "keep-outs um2", "left um2", "cells um2", "taps um2", "density %"], rows, left=(0, 1)))
    else:
        print("  no facing pair")
    print()

    print("Gaps along the macro rows")
    print(table(["row", "x from um", "x to um", "width um", "kind"],
                [[side, f"{um(low):.3f}", f"{um(high):.3f}", f"{um(high - low):.3f}", kind]
                 for side, low, high, kind in result["gaps"]], left=(0, 4)))
    print()

    densities = [channel.density for channel in result["channels"] if channel.density is not None]
    lowest = percent(min(densities)) if densities else "-"
    highest = percent(max(densities)) if densities else "-"
    print(f"FIGURES {layout.path} core_util_pct={core_util:.2f} band_util_pct={percent(band.density)} "
          f"channel_density_min_pct={lowest} channel_density_max_pct={highest}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan figures of placed or routed DEFs.")
    parser.add_argument("defs", nargs="+", help="placed or routed DEF files")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the kit's)")
    parser.add_argument("--halo", type=float, default=HALO_UM, help="macro keep-out in um")
    arguments = parser.parse_args()
    lefs = arguments.lef or sorted(str(path) for path in LEF_FOLDER.glob("*.lef"))

    try:
        masters = read_library(lefs)
    except Unreadable as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    failed = 0
    for index, def_path in enumerate(arguments.defs):
        if index:
            print()
        try:
            layout = Layout(def_path, masters)
            report(layout, arguments.halo)
        except Unreadable as error:
            print(f"error: {def_path}: {error}", file=sys.stderr)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

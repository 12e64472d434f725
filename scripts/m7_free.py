#!/usr/bin/env python3
# ===========================================================================
# m7_free.py: no routed net on the reserved M7 tracks
# ===========================================================================

import argparse
import bisect
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"
LAYER = "M7"
EVERY = 3
FIRST = 0
SHOWN = 20


class Unreadable(Exception):
    pass


# ================================================================ technology

def lef_layer_width(text):
    layer = re.search(rf"^LAYER\s+{LAYER}\b(.*?)^END\s+{LAYER}\b", text, re.M | re.S)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)", layer.group(1), re.M) if layer else None
    if not width:
        raise Unreadable(f"no {LAYER} width in the technology LEF")
    return float(width.group(1))


def lef_vias(text):
    """The M7 rectangle of each fixed LEF via, in microns."""
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == LAYER:
                vias[name] = tuple(float(value) for value in words[1:5])
    return vias


def def_vias(body):
    """The M7 rectangle of each via that the DEF generates, in DEF units."""
    vias = {}
    for entry in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = entry.split()[0]
        rectangles = re.findall(rf"\+\s*RECT\s+{LAYER}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rectangles:
            boxes = [[int(value) for value in rectangle] for rectangle in rectangles]
            vias[name] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                          max(box[2] for box in boxes), max(box[3] for box in boxes))
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        if not layers or LAYER not in layers.groups():
            continue
        fields = {key: [int(value) for value in values.split()] for key, values in
                  re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([-\d ]+)", entry)}
        cut_x, cut_y = fields["CUTSIZE"]
        space_x, space_y = fields.get("CUTSPACING", [0, 0])
        rows, columns = fields.get("ROWCOL", [1, 1])
        upper = layers.group(2) == LAYER
        enclosure = fields["ENCLOSURE"][2:4] if upper else fields["ENCLOSURE"][0:2]
        offset = fields.get("OFFSET", [0, 0, 0, 0])
        offset = offset[2:4] if upper else offset[0:2]
        origin = fields.get("ORIGIN", [0, 0])
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + enclosure[0]
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + enclosure[1]
        centre_x, centre_y = origin[0] + offset[0], origin[1] + offset[1]
        vias[name] = (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)
    return vias


# ================================================================ layout

def reserved_tracks(text, die, half_width):
    """Every EVERY-th M7 track from the first, kept where it lies inside the die."""
    positions = set()
    for start, count, step in re.findall(rf"^TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{LAYER}\s*;",
                                         text, re.M):
        positions.update(int(start) + index * int(step) for index in range(int(count)))
    if not positions:
        raise Unreadable(f"the DEF defines no {LAYER} tracks")
    return [x for index, x in enumerate(sorted(positions))
            if index % EVERY == FIRST and x - half_width >= die[0] and x + half_width <= die[2]]


def net_shapes(body, vias, half_width, widths):
    """(net, rectangle) of every M7 wire, patch and via of the NETS section."""
    tokens = body.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    net = layer = None
    half = half_width
    point = None
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "-" and net is None:
            net = tokens[index + 1]
            half = half_width
            routing = False
            index += 2
            continue
        if token == ";":
            net = None
            routing = False
        elif token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, point, routing = tokens[index + 2], None, True
                index += 3
                continue
            routing = False
            if keyword == "NONDEFAULTRULE":
                half = widths.get(tokens[index + 2], half_width)
        elif token == "NEW" and routing:
            layer, point = tokens[index + 1], None
            index += 2
            continue
        elif token == "(" and routing:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and layer == LAYER:
                yield net, (min(point[0], x) - half, min(point[1], y) - half,
                            max(point[0], x) + half, max(point[1], y) + half)
            point = (x, y)
            index = end + 1
            continue
        elif token == "RECT" and routing:
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            if layer == LAYER:
                yield net, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            index += 7
            continue
        elif routing and token in vias and point is not None:
            x1, y1, x2, y2 = vias[token]
            yield net, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
        index += 1


def main():
    parser = argparse.ArgumentParser(description="Check that no routed net uses a reserved M7 track.")
    parser.add_argument("def_file", nargs="?", default=str(ROOT / "build/flow/6_final.def"))
    parser.add_argument("--tech-lef", default=str(TECH_LEF))
    arguments = parser.parse_args()

    try:
        lef = Path(arguments.tech_lef).read_text()
        text = Path(arguments.def_file).read_text()
        scale = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
        die = [int(value) for value in
               re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
        half_width = round(lef_layer_width(lef) * scale / 2)
        vias = {name: tuple(round(value * scale) for value in box) for name, box in lef_vias(lef).items()}
        generated = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
        vias.update(def_vias(generated.group(1) if generated else ""))
        widths = {}
        rules = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
        for name, rule in re.findall(r"^\s*-\s+(\S+)(.*?)^\s*;", rules.group(1) if rules else "", re.M | re.S):
            found = re.search(rf"\+\s*LAYER\s+{LAYER}\s+WIDTH\s+(\d+)", rule)
            if found:
                widths[name] = int(found.group(1)) // 2
        tracks = reserved_tracks(text, die, half_width)
        nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
        if not nets:
            raise Unreadable("the DEF has no NETS section")
        shapes = list(net_shapes(nets.group(2), vias, half_width, widths))
    except (OSError, AttributeError, KeyError, ValueError, IndexError, Unreadable) as error:
        print(f"m7 free: {arguments.def_file} cannot be read: {error!r}")
        print("RESULT m7_free shapes_on_reserved=unknown 0 FAIL")
        return 1

    blockages = len(re.findall(rf"^\s*-\s+LAYER\s+{LAYER}\b", text, re.M))
    print(f"{arguments.def_file}")
    print(f"  {LAYER} tracks reserved   {len(tracks):>8}  every {EVERY} from the first, "
          f"pitch {(tracks[1] - tracks[0]) / scale if len(tracks) > 1 else 0:g} um")
    print(f"  {LAYER} obstructions      {blockages:>8}  in the DEF, for comparison")
    print(f"  {LAYER} shapes of nets    {len(shapes):>8}  wires, patches and vias")

    faults = []
    for net, (x1, y1, x2, y2) in shapes:
        position = bisect.bisect_left(tracks, x1 - half_width)
        while position < len(tracks) and tracks[position] - half_width < x2:
            if tracks[position] + half_width > x1:
                faults.append((net, tracks[position], (x1, y1, x2, y2)))
            position += 1
    for net, track, box in faults[:SHOWN]:
        print(f"  {net}: ({box[0]} {box[1]}) ({box[2]} {box[3]}) on the track at x = {track / scale:g} um")
    nets_hit = len({net for net, _, _ in faults})
    verdict = "PASS" if not faults else "FAIL"
    print(f"m7 free: {len(faults)} shapes of {nets_hit} nets on reserved tracks")
    print(f"RESULT m7_free shapes_on_reserved={len(faults)} 0 {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

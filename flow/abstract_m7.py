#!/usr/bin/env python3
# ===========================================================================
# abstract_m7.py: reserved M7 tracks opened in the block abstract
# ===========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import m7_free  # noqa: E402

LAYER = m7_free.LAYER


def layer_spacing(text):
    layer = re.search(rf"^LAYER\s+{LAYER}\b(.*?)^END\s+{LAYER}\b", text, re.M | re.S)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", layer.group(1), re.M) if layer else None
    if not spacing:
        raise m7_free.Unreadable(f"no {LAYER} spacing in the technology LEF")
    return float(spacing.group(1))


def strips(reserved, die, keep_out):
    """Spans across the die that leave each reserved track and its spacing free, in DEF units."""
    edges = [die[0] - keep_out] + reserved + [die[2] + keep_out]
    spans = []
    for left, right in zip(edges, edges[1:]):
        low, high = max(left + keep_out, die[0]), min(right - keep_out, die[2])
        if high > low:
            spans.append((low, high))
    return spans


def replace_obstruction(lef, rectangles):
    """The abstract with its single M7 obstruction replaced by the given rectangles."""
    obstruction = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", lef, re.M | re.S)
    if not obstruction:
        raise m7_free.Unreadable("the abstract has no OBS section")
    lines = obstruction.group(2).splitlines(keepends=True)
    kept, found, inside = [], 0, False
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            inside = words[1] == LAYER
            if inside:
                found += 1
                kept.append(line)
                kept += [f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n" for x1, y1, x2, y2 in rectangles]
                continue
        if not inside:
            kept.append(line)
        elif words[:1] != ["RECT"]:
            raise m7_free.Unreadable(f"unexpected line in the {LAYER} obstruction: {line.strip()}")
    if found != 1:
        raise m7_free.Unreadable(f"the abstract has {found} {LAYER} obstructions, not one")
    return lef[:obstruction.start(2)] + "".join(kept) + lef[obstruction.end(2):]


def main():
    parser = argparse.ArgumentParser(description="Open the reserved M7 tracks in a bloated abstract.")
    parser.add_argument("abstract")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF", str(m7_free.TECH_LEF)))
    arguments = parser.parse_args()

    try:
        tech = Path(arguments.tech_lef).read_text()
        text = Path(arguments.def_file).read_text()
        lef = Path(arguments.abstract).read_text()
        scale = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
        die = [int(value) for value in
               re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
        half_width = round(m7_free.lef_layer_width(tech) * scale / 2)
        keep_out = half_width + round(layer_spacing(tech) * scale)
        reserved = m7_free.reserved_tracks(text, die, half_width)
        rectangles = [(low / scale, die[1] / scale, high / scale, die[3] / scale)
                      for low, high in strips(reserved, die, keep_out)]
        Path(arguments.output).write_text(replace_obstruction(lef, rectangles))
    except (OSError, AttributeError, ValueError, m7_free.Unreadable) as error:
        print(f"abstract_m7: {error}")
        return 1
    print(f"abstract_m7: {len(reserved)} {LAYER} tracks left open, {len(rectangles)} obstruction strips")
    return 0


if __name__ == "__main__":
    sys.exit(main())

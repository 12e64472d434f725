#!/usr/bin/env python3
# ===========================================================================
# lef_check.py: reserved M7 tracks and pin edges of the abstract
# ===========================================================================

import argparse
import bisect
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_targets  # noqa: E402
import m7_free  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
LAYER = m7_free.LAYER
SHOWN = 10
EDGE_GAP_UM = 0.001


class Unreadable(Exception):
    pass


# ================================================================ abstract

class Abstract:
    def __init__(self, path, cell):
        self.width = self.height = None
        self.pins = {}                        # name: {"use", "direction", "shapes": [(layer, box)]}
        self.obstructions = defaultdict(list)  # layer: [box]
        self.read(Path(path).read_text(errors="replace"), cell)

    def read(self, text, cell):
        body = re.search(rf"^\s*MACRO\s+{re.escape(cell)}\s*$(.*?)^\s*END\s+{re.escape(cell)}\s*$", text, re.M | re.S)
        if not body:
            raise Unreadable(f"no MACRO {cell}")
        pin = layer = None
        in_obstruction = False
        for line in body.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE" and pin is None:
                self.width, self.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = words[1]
                self.pins[pin] = {"use": "SIGNAL", "direction": "INPUT", "shapes": []}
            elif key == "OBS":
                in_obstruction, layer = True, None
            elif key == "END" and len(words) == 1:
                if in_obstruction:
                    in_obstruction = False
                layer = None
            elif key == "END" and pin and words[1] == pin:
                pin = layer = None
            elif key == "USE" and pin:
                self.pins[pin]["use"] = words[1]
            elif key == "DIRECTION" and pin:
                self.pins[pin]["direction"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [float(word) for word in words[1:] if not word.startswith("MASK")][-4:]
                box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                if in_obstruction and layer:
                    self.obstructions[layer].append(box)
                elif pin and layer:
                    self.pins[pin]["shapes"].append((layer, box))
        if self.width is None:
            raise Unreadable(f"MACRO {cell} has no SIZE")


# ================================================================ layout

def special_shapes(body, vias, scale):
    """Rectangles of every M7 wire and via of the SPECIALNETS section, in DEF units."""
    tokens = body.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    layer, half, point, index = None, 0, None, 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens):
            layer, point = tokens[index + 1], None
            try:
                half = int(tokens[index + 2]) / 2
            except ValueError:
                half = 0
            index += 3
            continue
        if token == ";":
            layer, point = None, None
        elif token == "(" and layer:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and layer == LAYER:
                # Ends are taken as extended by half the width, the larger of the two readings.
                yield (min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half)
            point = (x, y)
            index = end + 1
            continue
        elif layer and point is not None and token in vias:
            x1, y1, x2, y2 = vias[token]
            yield (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
        index += 1


def layout_m7(def_path, tech_path):
    """Scale, die, M7 half width, spacing, reserved track centres and every M7 shape of the layout."""
    tech = Path(tech_path).read_text()
    text = Path(def_path).read_text()
    scale = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = [int(value) for value in
           re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    half_width = round(m7_free.lef_layer_width(tech) * scale / 2)
    layer = re.search(rf"^LAYER\s+{LAYER}\b(.*?)^END\s+{LAYER}\b", tech, re.M | re.S)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", layer.group(1), re.M) if layer else None
    if not spacing:
        raise Unreadable(f"no {LAYER} spacing in the technology LEF")
    vias = {name: tuple(round(value * scale) for value in box) for name, box in m7_free.lef_vias(tech).items()}
    generated = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    vias.update(m7_free.def_vias(generated.group(1) if generated else ""))
    tracks = m7_free.reserved_tracks(text, die, half_width)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise Unreadable("the DEF has no NETS section")
    shapes = [box for _, box in m7_free.net_shapes(nets.group(1), vias, half_width, {})]
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        shapes += list(special_shapes(special.group(1), vias, scale))
    return scale, die, half_width, round(float(spacing.group(1)) * scale), tracks, shapes


# ================================================================ checks

def reserved_faults(obstructions, tracks, keep_out):
    """Obstructions that reach into the band that a wire on a reserved track needs, all in DEF units."""
    faults = []
    for box in obstructions:
        position = bisect.bisect_left(tracks, box[0] - keep_out)
        while position < len(tracks) and tracks[position] - keep_out < box[2]:
            if box[0] < tracks[position] + keep_out and box[2] > tracks[position] - keep_out:
                faults.append((tracks[position], box))
            position += 1
    return faults


def uncovered(shapes, obstructions):
    """Shapes of the layout that lie in no single obstruction, all in DEF units."""
    ordered = sorted(obstructions)
    starts = [box[0] for box in ordered]
    widest = max((box[2] - box[0] for box in ordered), default=0)
    missed = []
    for shape in shapes:
        low = bisect.bisect_left(starts, shape[0] - widest)
        high = bisect.bisect_right(starts, shape[0])
        if not any(box[0] <= shape[0] and box[1] <= shape[1] and box[2] >= shape[2] and box[3] >= shape[3]
                   for box in ordered[low:high]):
            missed.append(shape)
    return missed


def pin_faults(abstract, edge_layers):
    faults, judged = [], 0
    frame = {"west": lambda b: b[0], "east": lambda b: abstract.width - b[2],
             "south": lambda b: b[1], "north": lambda b: abstract.height - b[3]}
    for name, pin in sorted(abstract.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        judged += 1
        wanted = next((side for pattern, side in check_targets.PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            faults.append(f"{name} has no stated edge")
            continue
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        for layer, box in pin["shapes"]:
            gaps = {side: gap(box) for side, gap in frame.items()}
            side = min(gaps, key=gaps.get)
            if side != wanted:
                faults.append(f"{name} on the {side} edge, not {wanted}")
            elif gaps[side] > EDGE_GAP_UM:
                faults.append(f"{name} stands {gaps[side]:.3f} um inside the {side} edge")
            elif layer != edge_layers[wanted]:
                faults.append(f"{name} on {layer}, not {edge_layers[wanted]}")
    return judged, faults


def settings_layers(path):
    text = check_targets.settings_text(path)
    found = {key: re.findall(rf"\b{key}\b\s*[:?+]?=\s*(\w+)", text) for key in ("PIN_LAYER_HOR", "PIN_LAYER_VER")}
    if not all(found.values()):
        raise Unreadable(f"{path} states no PIN_LAYER_HOR and PIN_LAYER_VER")
    horizontal, vertical = found["PIN_LAYER_HOR"][-1], found["PIN_LAYER_VER"][-1]
    return {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical}


def main():
    parser = argparse.ArgumentParser(description="Check the reserved M7 tracks and the pin edges of a block abstract.")
    parser.add_argument("lef")
    parser.add_argument("def_file", help="the routed DEF whose tracks and M7 shapes the abstract stands for")
    parser.add_argument("--cell", default="rmsc")
    parser.add_argument("--tech-lef", default=str(m7_free.TECH_LEF))
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.mk"))
    arguments = parser.parse_args()

    try:
        abstract = Abstract(arguments.lef, arguments.cell)
        edge_layers = settings_layers(arguments.settings)
        scale, die, half_width, spacing, tracks, shapes = layout_m7(arguments.def_file, arguments.tech_lef)
    except (OSError, AttributeError, KeyError, ValueError, IndexError, Unreadable, m7_free.Unreadable,
            check_targets.Unreadable) as error:
        print(f"lef check: cannot be read: {error!r}")
        for key, figure in (("lef_m7_open", "obstructions_on_reserved"), ("lef_m7_covered", "uncovered_shapes"),
                            ("lef_pins", "misplaced_pins")):
            print(f"RESULT {key} {figure}=unknown 0 FAIL")
        return 1

    obstructions = [tuple(round(value * scale) for value in box) for box in abstract.obstructions.get(LAYER, [])]
    keep_out = half_width + spacing
    print(f"{arguments.lef} against {arguments.def_file}")
    print(f"  {LAYER} tracks reserved     {len(tracks):>8}  each needs {2 * keep_out / scale:g} um free")
    print(f"  {LAYER} obstructions        {len(obstructions):>8}")
    print(f"  {LAYER} shapes of the block {len(shapes):>8}")

    status = 0
    blocking = reserved_faults(obstructions, tracks, keep_out)
    for track, box in blocking[:SHOWN]:
        print(f"  obstruction ({box[0] / scale:g} {box[1] / scale:g}) ({box[2] / scale:g} {box[3] / scale:g}) "
              f"closes the track at x = {track / scale:g} um")
    verdict = "PASS" if obstructions and not blocking else "FAIL"
    if not obstructions:
        print(f"  the abstract has no {LAYER} obstruction, so the block's own {LAYER} metal is open to the router")
    print(f"RESULT lef_m7_open obstructions_on_reserved={len(blocking)} 0 {verdict}")
    status |= verdict == "FAIL"

    missed = uncovered(shapes, obstructions)
    for box in missed[:SHOWN]:
        print(f"  block shape ({box[0] / scale:g} {box[1] / scale:g}) ({box[2] / scale:g} {box[3] / scale:g}) "
              f"lies under no obstruction")
    verdict = "PASS" if shapes and not missed else "FAIL"
    print(f"RESULT lef_m7_covered uncovered_shapes={len(missed)} 0 {verdict}")
    status |= verdict == "FAIL"

    judged, faults = pin_faults(abstract, edge_layers)
    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    verdict = "PASS" if judged and not faults else "FAIL"
    print(f"  {judged - len(faults)} of {judged} signal pins on their edge and layer")
    print(f"RESULT lef_pins misplaced_pins={len(faults)} 0 {verdict}")
    status |= verdict == "FAIL"
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main())

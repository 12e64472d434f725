# ===========================================================================
# check_m7_routes.py: no signal metal on the reserved M7 tracks
# ===========================================================================
"""Usage: check_m7_routes.py ROUTED.def TECH.lef"""

import bisect
import re
import sys

LAYER = "M7"


def fail(message):
    print(f"M7 CHECK FAILED: {message}")
    sys.exit(1)


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return found.group(1) if found else None


def lef_rules(path):
    """M7 width and spacing, and the M7 rectangle of each LEF via, in microns."""
    text = open(path).read()
    layer = re.search(rf"^LAYER\s+{LAYER}\b(.*?)^END\s+{LAYER}\b", text, re.M | re.S).group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", layer, re.M).group(1))
    spacing = float(re.search(r"^\s*SPACING\s+([\d.]+)", layer, re.M).group(1))
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\b", text, re.M | re.S):
        current = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == LAYER:
                x1, y1, x2, y2 = map(float, words[1:5])
                vias[name] = (x1, y1, x2, y2)
    return width, spacing, vias


def def_vias(text, scale):
    """M7 rectangles of the vias that the DEF defines, in DEF units."""
    vias = {}
    body = section(text, "VIAS") or ""
    for entry in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = entry.split()[0]
        rects = re.findall(rf"\+\s*(?:RECT|POLYGON)\s+{LAYER}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rects:
            boxes = [tuple(map(int, rect)) for rect in rects]
            vias[name] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                          max(b[2] for b in boxes), max(b[3] for b in boxes))
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if not layers or LAYER not in (layers.group(1), layers.group(3)):
            continue
        numbers = {key: list(map(int, value.split())) for key, value in
                   re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([-\d\s]+)", entry)}
        cut_x, cut_y = numbers["CUTSIZE"]
        space_x, space_y = numbers.get("CUTSPACING", [0, 0])
        rows, columns = numbers.get("ROWCOL", [1, 1])
        enclosure = numbers["ENCLOSURE"]
        top = layers.group(3) == LAYER
        reach_x, reach_y = (enclosure[2], enclosure[3]) if top else (enclosure[0], enclosure[1])
        origin_x, origin_y = numbers.get("ORIGIN", [0, 0])
        offset = numbers.get("OFFSET", [0, 0, 0, 0])
        shift_x, shift_y = (offset[2], offset[3]) if top else (offset[0], offset[1])
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + reach_x
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + reach_y
        centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
        vias[name] = (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)
    return vias


def main():
    if len(sys.argv) != 3:
        fail("usage: check_m7_routes.py ROUTED.def TECH.lef")
    text = open(sys.argv[1]).read()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    width, spacing, lef_vias = lef_rules(sys.argv[2])
    half_width = round(width * scale / 2)
    keep_out = round(spacing * scale)

    vias = {name: tuple(round(value * scale) for value in box) for name, box in lef_vias.items()}
    vias.update(def_vias(text, scale))

    widths = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "NONDEFAULTRULES") or "", re.M | re.S):
        found = re.search(rf"\+\s*LAYER\s+{LAYER}\s+WIDTH\s+(\d+)", body)
        if found:
            widths[name] = int(found.group(1)) // 2

    reserved = []
    for x1, y1, x2, y2 in re.findall(rf"-\s+LAYER\s+{LAYER}\b[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     section(text, "BLOCKAGES") or ""):
        reserved.append((int(x1), int(y1), int(x2), int(y2)))
    if not reserved:
        fail("the DEF has no M7 obstruction")
    reserved.sort()
    starts = [box[0] for box in reserved]

    nets = section(text, "NETS")
    if nets is None:
        fail("the DEF has no NETS section")

    shapes = []
    for entry in re.split(r"^\s*-\s+", nets, flags=re.M)[1:]:
        name = entry.split()[0]
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
        half = widths.get(rule.group(1), half_width) if rule else half_width
        for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", entry)[1:]:
            words = re.findall(r"\(|\)|[^\s()]+", path)
            layer = words[0]
            x = y = None
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    new_x = x if values[0] == "*" else int(values[0])
                    new_y = y if values[1] == "*" else int(values[1])
                    if layer == LAYER and x is not None:
                        shapes.append((name, min(x, new_x) - half, min(y, new_y) - half,
                                       max(x, new_x) + half, max(y, new_y) + half))
                    x, y = new_x, new_y
                    index = end + 1
                elif word == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                    if layer == LAYER:
                        shapes.append((name, x + dx1, y + dy1, x + dx2, y + dy2))
                    index += 7
                elif word in vias:
                    x1, y1, x2, y2 = vias[word]
                    shapes.append((name, x + x1, y + y1, x + x2, y + y2))
                    index += 1
                else:
                    index += 1

    faults = []
    reach = max(box[2] - box[0] for box in reserved) + keep_out
    for name, x1, y1, x2, y2 in shapes:
        position = bisect.bisect_left(starts, x1 - reach)
        while position < len(reserved) and reserved[position][0] < x2 + keep_out:
            bx1, by1, bx2, by2 = reserved[position]
            if x1 < bx2 + keep_out and bx1 - keep_out < x2 and y1 < by2 and by1 < y2:
                kind = "on" if x1 < bx2 and bx1 < x2 else "within spacing of"
                faults.append(f"{name}: M7 shape ({x1} {y1}) ({x2} {y2}) {kind} the track at {bx1}..{bx2}")
            position += 1

    print(f"M7 check: {len(reserved)} reserved tracks, {len(shapes)} M7 shapes of signal nets")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail(f"{len(faults)} signal shapes on or next to a reserved M7 track")
    print("M7 check: no signal metal on or next to a reserved track")


if __name__ == "__main__":
    main()

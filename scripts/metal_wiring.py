#!/usr/bin/env python3
# ===========================================================================
# metal_wiring.py: metal change wiring pruned, planned and spliced
# ===========================================================================
"""Keep the wiring of the nets that a metal change touches.

    metal_wiring.py prune  BASE.def EDITED.def NETS.txt WINDOWS.tsv OUT.def PLAN.tsv REPORT.txt
    metal_wiring.py splice PRUNED.def ROUTED.def PLAN.tsv OUT.def REPORT.txt
    metal_wiring.py check  LAYOUT.def NETS.txt

prune reads the routed layout before the change (BASE) and the same layout
with the pins moved (EDITED). For each listed net it removes, from the
wiring on M1 to M3, every shape that no longer lies between two of the
net's remaining pins or its wiring from V3 up, which is left as it is, and
every low shape of the net in a rip-up window of WINDOWS. The plan names
what the router has to add. A net without wiring is routed whole. A net
whose wiring falls into parts, or that gains pins, is joined by a net of
its loose pins and one block pin laid on a wire of each part, and that
net's wiring is added to the net's own.

splice puts the routed nets into the pruned layout. check proves each
listed net connected through its own shapes, with every pin touched, and
no shape of it on a pin of another listed net.
"""

import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
TECH_LEF = PLATFORM / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]

# The router may change wiring on these layers; everything above is held
LOW_LAYERS = ("M1", "V1", "M2", "V2", "M3")
BRANCH_PREFIX = "eco_branch_"

# A join ends on a kept wire at least this far from the wire's ends, so
# that the gap cut around it for routing lies clear of its vias
ANCHOR_MARGIN = 90

# Standard-cell rows, whose supply rails lie on multiples of the pitch
ROW_PITCH = 270


class WiringError(Exception):
    pass


# ================================================================ technology

class Library:
    """Layer widths, via shapes and the pin shapes of every cell."""

    def __init__(self, paths):
        self.order = []
        self.kind = {}
        self.width = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        try:
            lines = path.read_text(errors="replace").splitlines()
        except OSError as error:
            raise WiringError(f"cannot read {path}: {error}")
        scale = 1000
        layer = via = macro = pin = None
        in_port = False
        shape_layer = None
        skip = None
        quoted = False
        for line in lines:
            text = line.split("#", 1)[0]
            if quoted:
                quoted = text.count('"') % 2 == 0
                continue
            if text.count('"') % 2:
                quoted = True
                continue
            words = text.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if skip is not None:
                if head == "END" and words[1:2] == [skip]:
                    skip = None
                continue
            if macro is None and via is None and layer is None:
                if head in ("VIARULE", "NONDEFAULTRULE", "SITE", "ARRAY") and len(words) > 1:
                    skip = words[1]
                elif head in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    skip = head
                elif head == "DATABASE" and words[1:2] == ["MICRONS"]:
                    scale = int(float(words[2]))
                elif head == "LAYER" and len(words) > 1:
                    layer = words[1]
                elif head == "VIA" and len(words) > 1:
                    via = words[1]
                    self.vias[via] = {}
                elif head == "MACRO" and len(words) > 1:
                    macro = {"size": (0, 0), "pins": defaultdict(list)}
                    self.macros[words[1]] = macro
                    name = words[1]
                continue
            if layer is not None:
                if head == "END" and words[1:2] == [layer]:
                    layer = None
                elif head == "TYPE" and words[1] in ("ROUTING", "CUT") and layer not in self.order:
                    self.order.append(layer)
                    self.kind[layer] = words[1]
                elif head == "WIDTH" and layer not in self.width:
                    self.width[layer] = round(float(words[1]) * scale)
                continue
            if via is not None:
                if head == "END" and words[1:2] == [via]:
                    via = None
                elif head == "LAYER":
                    shape_layer = words[1]
                elif head == "RECT":
                    box = tuple(round(float(value) * scale) for value in words[1:5])
                    self.vias[via].setdefault(shape_layer, []).append(box)
                continue
            if head == "END" and words[1:2] == [name] and pin is None:
                macro = None
            elif head == "SIZE":
                macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif head == "PIN":
                pin = words[1]
            elif pin is not None and head == "END" and words[1:2] == [pin]:
                pin = None
                in_port = False
            elif pin is not None and head == "PORT":
                in_port = True
            elif in_port and head == "END":
                in_port = False
            elif in_port and head == "LAYER":
                shape_layer = words[1]
            elif in_port and head == "RECT":
                box = tuple(round(float(value) * scale) for value in words[1:5])
                macro["pins"][pin].append((shape_layer, box))

    def index(self, layer):
        return self.order.index(layer)


def place(box, origin, orient, size):
    """A cell's box in the layout, for the DEF orientations without rotation."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("N",):
        xs, ys = (x0, x1), (y0, y1)
    elif orient == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    elif orient == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orient == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    else:
        raise WiringError(f"orientation {orient} is not handled")
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


# ================================================================ layout

def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.split()[:1] == [name]), None)
    if start is None:
        raise WiringError(f"no {name} section")
    end = next((index for index in range(start, len(lines)) if lines[index].split()[:2] == ["END", name]), None)
    if end is None:
        raise WiringError(f"{name} section has no end")
    return start, end


def statements(lines, start, end):
    """Statements of a section as (name, first line, last line + 1)."""
    found = []
    index = start + 1
    while index < end:
        if not lines[index].strip():
            index += 1
            continue
        if not lines[index].lstrip().startswith("- "):
            raise WiringError(f"unread line: {lines[index].strip()[:100]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise WiringError(f"statement at line {first + 1} has no end")
        found.append((lines[first].split()[1], first, index + 1))
        index += 1
    return found


class Layout:
    def __init__(self, path, library, wanted=None):
        self.path = path
        try:
            self.lines = Path(path).read_text().splitlines(keepends=True)
        except OSError as error:
            raise WiringError(f"cannot read {path}: {error}")
        if not self.lines or self.lines[-1].split()[:2] != ["END", "DESIGN"]:
            raise WiringError(f"{path} does not end with END DESIGN")
        self.library = library
        self.vias = dict(library.vias)
        self.read_vias()
        self.components = {}
        start, end = section(self.lines, "COMPONENTS")
        for name, first, last in statements(self.lines, start, end):
            text = " ".join(self.lines[first:last])
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not found:
                raise WiringError(f"component {name} is not placed")
            self.components[unescape(name)] = (text.split()[2], (int(found[1]), int(found[2])), found[3])
        self.nets_span = section(self.lines, "NETS")
        self.nets = {}
        for name, first, last in statements(self.lines, *self.nets_span):
            name = unescape(name)
            if wanted is None or name in wanted:
                self.nets[name] = (first, last)

    def read_vias(self):
        start, end = section(self.lines, "VIAS")
        for name, first, last in statements(self.lines, start, end):
            text = " ".join(self.lines[first:last])
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ CUTSPACING (\d+) (\d+)"
                             r" .*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
            if not rule or "OFFSET" in text or "ORIGIN" in text or "PATTERN" in text:
                raise WiringError(f"via {name} is not read")
            cut_x, cut_y = int(rule[1]), int(rule[2])
            space_x, space_y = int(rule[6]), int(rule[7])
            enclose = [int(rule[value]) for value in range(8, 12)]
            rows, columns = 1, 1
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            if rowcol:
                rows, columns = int(rowcol[1]), int(rowcol[2])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            half_x, half_y = width // 2, height // 2
            self.vias[name] = {
                rule[3]: [(-half_x - enclose[0], -half_y - enclose[1], half_x + enclose[0], half_y + enclose[1])],
                rule[4]: [(-half_x, -half_y, half_x, half_y)],
                rule[5]: [(-half_x - enclose[2], -half_y - enclose[3], half_x + enclose[2], half_y + enclose[3])],
            }

    def net_text(self, name):
        first, last = self.nets[name]
        return self.lines[first:last]

    def pin_shapes(self, instance, pin):
        if instance not in self.components:
            raise WiringError(f"no component {instance}")
        master, origin, orient = self.components[instance]
        macro = self.library.macros.get(master)
        if macro is None:
            raise WiringError(f"no cell {master}")
        shapes = macro["pins"].get(pin)
        if not shapes:
            raise WiringError(f"no pin {pin} on cell {master}")
        return [(layer, place(box, origin, orient, macro["size"])) for layer, box in shapes]


def unescape(name):
    return name.replace("\\", "")


# ================================================================ wiring

class Net:
    """A net's pins and its wiring as shapes, each with its source path."""

    def __init__(self, layout, name, text, block_pins=False):
        self.layout = layout
        self.name = name
        body = "".join(text)
        routing = body.find("+ ROUTED")
        head = body if routing < 0 else body[:routing]
        self.pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                     if inst != "PIN"]
        if re.search(r"\( PIN ", head) and not block_pins:
            raise WiringError(f"net {name} has a block pin, which is not handled")
        self.head = head.rstrip()
        if self.head.endswith(";"):
            self.head = self.head[:-1].rstrip()
        self.paths = []
        if routing >= 0:
            wiring = body[routing + len("+ ROUTED"):].rstrip().rstrip(";")
            for path in re.split(r"\bNEW\b", wiring):
                if "+" in path:
                    raise WiringError(f"net {name} has an option after its wiring")
                self.paths.append(" ".join(path.split()))
        self.shapes = []
        for index, path in enumerate(self.paths):
            self.read_path(index, path)

    def read_path(self, index, path):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        while tokens and tokens[0] in ("TAPER",):
            tokens.pop(0)
        point = None
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                if len(values) != 2:
                    raise WiringError(f"net {self.name}: point with extension in '{path}'")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    self.segment(index, layer, point, (x, y))
                point = (x, y)
            elif token == "RECT":
                values = [int(tokens[offset]) for offset in (1, 2, 3, 4)]
                del tokens[:6]
                box = (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
                self.shapes.append({"path": index, "kind": "patch", "layers": {layer: box}})
            elif token in self.layout.vias:
                shapes = self.layout.vias[token]
                layers = {}
                for via_layer, boxes in shapes.items():
                    layers[via_layer] = bound([(point[0] + b[0], point[1] + b[1], point[0] + b[2], point[1] + b[3])
                                               for b in boxes])
                self.shapes.append({"path": index, "kind": "via", "name": token, "at": point, "layers": layers})
                metals = [name for name in layers if self.layout.library.kind.get(name) == "ROUTING"]
                layer = next(name for name in metals if name != layer) if len(metals) == 2 else layer
            else:
                raise WiringError(f"net {self.name}: unread word {token} in '{path}'")

    def segment(self, index, layer, start, end):
        if start[0] != end[0] and start[1] != end[1]:
            raise WiringError(f"net {self.name}: diagonal wire on {layer}")
        half = self.layout.library.width[layer] // 2
        low = (min(start[0], end[0]), min(start[1], end[1]))
        high = (max(start[0], end[0]), max(start[1], end[1]))
        self.shapes.append({"path": index, "kind": "wire", "layer": layer, "from": low, "to": high,
                            "layers": {layer: (low[0] - half, low[1] - half, high[0] + half, high[1] + half)}})

    def low(self, shape):
        return all(layer in LOW_LAYERS for layer in shape["layers"])


def bound(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def touch(one, two):
    return one[0] <= two[2] and two[0] <= one[2] and one[1] <= two[3] and two[1] <= one[3]


def overlap(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def split_wires(net):
    """Low wires cut where another shape of the net meets them."""
    cuts = defaultdict(set)
    for index, shape in enumerate(net.shapes):
        if shape["kind"] != "wire" or shape["layer"] not in LOW_LAYERS:
            continue
        box = shape["layers"][shape["layer"]]
        horizontal = shape["from"][1] == shape["to"][1]
        for other_index, other in enumerate(net.shapes):
            other_box = other["layers"].get(shape["layer"])
            if other_index == index or other_box is None or not touch(box, other_box):
                continue
            if horizontal:
                centre = (other_box[0] + other_box[2]) // 2
                if shape["from"][0] < centre < shape["to"][0]:
                    cuts[index].add(centre)
            else:
                centre = (other_box[1] + other_box[3]) // 2
                if shape["from"][1] < centre < shape["to"][1]:
                    cuts[index].add(centre)
    pieces = []
    for index, shape in enumerate(net.shapes):
        if index not in cuts:
            shape["whole"] = index
            pieces.append(shape)
            continue
        horizontal = shape["from"][1] == shape["to"][1]
        axis = 0 if horizontal else 1
        marks = [shape["from"][axis]] + sorted(cuts[index]) + [shape["to"][axis]]
        half = net.layout.library.width[shape["layer"]] // 2
        for low_mark, high_mark in zip(marks, marks[1:]):
            start, end = list(shape["from"]), list(shape["to"])
            start[axis], end[axis] = low_mark, high_mark
            piece = dict(shape, whole=index, **{"from": tuple(start), "to": tuple(end)})
            piece["layers"] = {shape["layer"]: (start[0] - half, start[1] - half, end[0] + half, end[1] + half)}
            pieces.append(piece)
    return pieces


def graph(shapes, pins):
    """Neighbours of each shape, and of each pin (keys ('pin', index))."""
    links = defaultdict(set)
    for one in range(len(shapes)):
        for two in range(one + 1, len(shapes)):
            if any(layer in shapes[two]["layers"] and touch(box, shapes[two]["layers"][layer])
                   for layer, box in shapes[one]["layers"].items()):
                links[one].add(two)
                links[two].add(one)
    for index, (name, boxes) in enumerate(pins):
        for shape_index, shape in enumerate(shapes):
            if any(layer in shape["layers"] and overlap(box, shape["layers"][layer]) for layer, box in boxes):
                links[("pin", index)].add(shape_index)
                links[shape_index].add(("pin", index))
    return links


def components(nodes, links):
    seen = {}
    count = 0
    for node in nodes:
        if node in seen:
            continue
        stack = [node]
        seen[node] = count
        while stack:
            current = stack.pop()
            for other in links[current]:
                if other in nodes and other not in seen:
                    seen[other] = count
                    stack.append(other)
        count += 1
    return seen, count


def blocks(nodes, links):
    """Biconnected blocks of the graph on nodes, as sets of nodes."""
    order, low, found, stack = {}, {}, [], []
    counter = [0]

    def visit(root):
        order[root] = low[root] = counter[0]
        counter[0] += 1
        work = [(root, None, iter(sorted((n for n in links[root] if n in nodes), key=str)))]
        while work:
            node, parent, children = work[-1]
            advanced = False
            for child in children:
                if child == parent:
                    continue
                if child not in order:
                    order[child] = low[child] = counter[0]
                    counter[0] += 1
                    stack.append((node, child))
                    work.append((child, node, iter(sorted((n for n in links[child] if n in nodes), key=str))))
                    advanced = True
                    break
                if order[child] < order[node]:
                    low[node] = min(low[node], order[child])
                    stack.append((node, child))
            if advanced:
                continue
            work.pop()
            if parent is not None:
                low[parent] = min(low[parent], low[node])
                if low[node] >= order[parent]:
                    block = set()
                    while True:
                        edge = stack.pop()
                        block.update(edge)
                        if edge == (parent, node):
                            break
                    found.append(block)

    for node in sorted(nodes, key=str):
        if node not in order:
            before = len(found)
            visit(node)
            if len(found) == before:
                found.append({node})
    return found


def prune(net, remaining, windows):
    """Shapes kept when only the pins in remaining stay on the net."""
    library = net.layout.library
    shapes = split_wires(net)
    all_pins = [((inst, pin), net.layout.pin_shapes(inst, pin)) for inst, pin in net.pins]
    links = graph(shapes, all_pins)
    nodes = set(range(len(shapes))) | {("pin", index) for index in range(len(all_pins))}
    seen, count = components(nodes, links)
    if shapes and count != 1:
        raise WiringError(f"net {net.name}: the wiring before the change falls into {count} parts")
    untouched = [all_pins[index][0] for index in range(len(all_pins)) if not links[("pin", index)]]
    if shapes and untouched:
        raise WiringError(f"net {net.name}: no wire touches pin {' '.join(untouched[0])}")

    anchors = {("pin", index) for index, (name, boxes) in enumerate(all_pins) if name in remaining}
    high = {index for index, shape in enumerate(shapes) if not net.low(shape)}
    anchors |= high
    anchors |= {index for index in range(len(shapes)) if shapes[index]["kind"] != "via" and links[index] & high}
    lost = {("pin", index) for index, (name, boxes) in enumerate(all_pins) if name not in remaining}
    current = set(range(len(shapes))) | anchors

    # A window takes every low shape in it, also a wire under a kept V3,
    # so that via must keep other metal on its lower layer.
    cleared = {index for index, shape in enumerate(shapes) if index not in high
               and any(touch(window, box) for window in windows for box in shape["layers"].values())}
    if windows and not cleared:
        raise WiringError(f"net {net.name}: no wire of it lies in its rip-up window")
    current -= cleared
    anchors -= cleared
    while True:
        # A via or wire on a lost pin goes where its neighbours stay joined without it
        for node in sorted(node for node in current if isinstance(node, int) and links[node] & lost):
            if node in anchors:
                continue
            rest = current - {node}
            seen, count = components(rest, links)
            neighbours = [other for other in links[node] if other in rest]
            if len({seen[other] for other in neighbours}) <= 1:
                current = rest
        # A via with nothing else on one of its metals joins nothing
        for node in sorted(node for node in current if isinstance(node, int)):
            shape = shapes[node]
            if node in anchors or shape["kind"] != "via":
                continue
            metals = [layer for layer in shape["layers"] if library.kind.get(layer) == "ROUTING"]
            for layer in metals:
                support = [other for other in links[node] if other in current
                           and (not isinstance(other, int) or shapes[other]["kind"] != "patch")
                           and (isinstance(other, int) and layer in shapes[other]["layers"]
                                or not isinstance(other, int) and on_layer(all_pins[other[1]][1], layer,
                                                                          shape["layers"][layer]))]
                if not support:
                    current = current - {node}
                    break
        removed = set()
        if len(anchors) <= 1:
            removed = {node for node in current if node not in anchors}
        else:
            for block in blocks(current, links):
                cut = [node for node in block
                       if any(other in current and other not in block for other in links[node])]
                if len(cut) <= 1 and not (block & anchors - set(cut)):
                    removed |= block - set(cut)
        removed -= anchors
        if not removed:
            break
        current -= removed
    kept = [shapes[index] for index in sorted(node for node in current if isinstance(node, int))]
    return shapes, kept


def on_layer(boxes, layer, box):
    return any(pin_layer == layer and overlap(pin_box, box) for pin_layer, pin_box in boxes)


def emit(net, shapes, kept):
    """Path text of the kept shapes, whole paths unchanged where all of them stay."""
    kept_ids = {id(shape) for shape in kept}
    by_path = defaultdict(list)
    for shape in shapes:
        by_path[shape["path"]].append(shape)
    texts = []
    for index, path in enumerate(net.paths):
        members = by_path[index]
        if all(id(shape) in kept_ids for shape in members):
            texts.append(path)
            continue
        for shape in members:
            if id(shape) not in kept_ids:
                continue
            if shape["kind"] != "wire":
                raise WiringError(f"net {net.name}: part of path '{path}' kept")
        runs = merge([shape for shape in members if id(shape) in kept_ids])
        for start, end, layer in runs:
            texts.append(f"{layer} ( {start[0]} {start[1]} ) ( {end[0] if end[0] != start[0] else '*'}"
                         f" {end[1] if end[1] != start[1] else '*'} )")
    return texts


def merge(pieces):
    runs = []
    for piece in sorted(pieces, key=lambda shape: (shape["from"], shape["to"])):
        if runs and runs[-1][1] == piece["from"] and runs[-1][2] == piece["layer"]:
            runs[-1] = (runs[-1][0], piece["to"], piece["layer"])
        else:
            runs.append((piece["from"], piece["to"], piece["layer"]))
    return runs


def statement(head, paths):
    if not paths:
        return f"{head} ;\n"
    body = f"{head}\n      + ROUTED {paths[0]}"
    for path in paths[1:]:
        body += f"\n      NEW {path}"
    return body + " ;\n"


def length(shapes):
    return sum(abs(s["to"][0] - s["from"][0]) + abs(s["to"][1] - s["from"][1])
               for s in shapes if s["kind"] == "wire")


# ================================================================ commands

def read_names(path):
    try:
        names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise WiringError(f"cannot read {path}: {error}")
    if not names:
        raise WiringError(f"{path} names no net")
    return names


def centre(boxes):
    box = bound([box for layer, box in boxes])
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def rewrite(layout, replaced, out_path):
    out = []
    starts = {first: (name, last) for name, (first, last) in layout.nets.items()}
    index = 0
    while index < len(layout.lines):
        if index in starts and starts[index][0] in replaced:
            name, last = starts[index]
            out.append(replaced[name])
            index = last
            continue
        out.append(layout.lines[index])
        index += 1
    Path(out_path).write_text("".join(out))


def read_windows(path):
    """Rip-up windows: net, centre and radius in microns, reason."""
    windows = defaultdict(list)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise WiringError(f"cannot read {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise WiringError(f"unread window line: {line}")
        net, x, y, radius = fields[0], *(round(float(value) * 1000) for value in fields[1:4])
        windows[net].append((x - radius, y - radius, x + radius, y + radius))
    return windows


def command_prune(base_path, edited_path, list_path, windows_path, out_path, plan_path, report_path):
    library = Library([TECH_LEF] + CELL_LEFS)
    names = read_names(list_path)
    windows = read_windows(windows_path)
    unknown = set(windows) - set(names)
    if unknown:
        raise WiringError(f"window on net {sorted(unknown)[0]}, which the change does not touch")
    base = Layout(base_path, library, set(names))
    edited = Layout(edited_path, library, set(names))
    replaced, plan, report = {}, [], []
    report.append(f"{'net':<28} {'pins':>5} {'lost':>5} {'gained':>6} {'shapes':>7} {'removed':>8}"
                  f" {'removed um':>11} {'stub um':>8} {'parts':>6}")
    for name in names:
        if name not in edited.nets:
            raise WiringError(f"net {name} is not in {edited_path}")
        after = Net(edited, name, edited.net_text(name))
        if name not in base.nets:
            if after.paths:
                raise WiringError(f"new net {name} has wiring")
            plan.append(("route", name, name, "", ""))
            report.append(f"{name:<28} {len(after.pins):>5} {0:>5} {len(after.pins):>6} {0:>7} {0:>8}"
                          f" {0:>11.2f} {0:>8.2f} {len(after.pins):>6}")
            continue
        before = Net(base, name, base.net_text(name))
        if before.paths != after.paths:
            raise WiringError(f"net {name}: the edited layout's wiring is not the base's")
        remaining = set(after.pins) & set(before.pins)
        lost = [pin for pin in before.pins if pin not in remaining]
        gained = [pin for pin in after.pins if pin not in remaining]
        shapes, kept = prune(before, remaining, windows.get(name, []))
        kept_ids = {id(shape) for shape in kept}
        removed = [shape for shape in shapes if id(shape) not in kept_ids]
        stubs = stub_length(before, kept, remaining)
        texts = emit(before, shapes, kept)
        replaced[name] = statement(after.head, texts)

        # Parts left to join: each wired part, and each pin without wiring
        pins = [(pin, edited.pin_shapes(*pin)) for pin in after.pins]
        links = graph(kept, pins)
        nodes = set(range(len(kept))) | {("pin", index) for index in range(len(pins))}
        seen, count = components(nodes, links)
        wired = defaultdict(list)
        for index in range(len(kept)):
            wired[seen[index]].append(kept[index])
        loose = [pins[index][0] for index in range(len(pins)) if seen[("pin", index)] not in wired]
        report.append(f"{name:<28} {len(after.pins):>5} {len(lost):>5} {len(gained):>6} {len(shapes):>7}"
                      f" {len(removed):>8} {length(removed) / 1000:>11.2f} {stubs / 1000:>8.2f} {count:>6}")
        if count <= 1:
            continue
        if not wired:
            plan.append(("route", name, name, "", ""))
            continue
        anchors = []
        for part, part_shapes in sorted(wired.items()):
            others = [box for index, (pin, boxes) in enumerate(pins) if seen[("pin", index)] != part
                      for layer, box in boxes]
            others += [box for other, other_shapes in wired.items() if other != part
                       for shape in other_shapes for box in shape["layers"].values()]
            target = centre([("", box) for box in others])
            anchors.append(anchor(name, part_shapes, target))
        plan.append(("connect", name, BRANCH_PREFIX + str(len(plan)),
                     " ".join(f"{inst}/{pin}" for inst, pin in loose), " ".join(anchors)))
    rewrite(edited, replaced, out_path)
    with open(plan_path, "w") as handle:
        handle.write("# kind\tnet\trouted as\tpins moved to it\tanchors on kept wiring\n")
        for row in plan:
            handle.write("\t".join(row) + "\n")
    Path(report_path).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def anchor(name, kept, target):
    """The point of a part's M2 or M3 wiring nearest to target."""
    best = None
    for shape in kept:
        if shape["kind"] != "wire" or shape["layer"] not in ("M2", "M3"):
            continue
        horizontal = shape["from"][1] == shape["to"][1]
        axis = 0 if horizontal else 1
        margin = ANCHOR_MARGIN
        if shape["to"][axis] - shape["from"][axis] < 2 * margin:
            continue
        point = list(shape["from"])
        low, high = shape["from"][axis] + margin, shape["to"][axis] - margin
        point[axis] = min(max(target[axis], low), high)

        # A vertical anchor sits mid-row where it can, clear of the rails' via stacks
        if not horizontal:
            middle = (point[1] - ROW_PITCH // 2) // ROW_PITCH * ROW_PITCH + ROW_PITCH // 2
            for candidate in sorted((middle, middle + ROW_PITCH), key=lambda y: abs(y - point[1])):
                if low <= candidate <= high:
                    point[1] = candidate
                    break
        gap = distance(tuple(point), target)
        if best is None or gap < best[0]:
            best = (gap, f"{shape['layer']}:{point[0]}:{point[1]}:{'H' if horizontal else 'V'}")
    if best is None:
        raise WiringError(f"net {name}: a kept part has no M2 or M3 wire long enough to join")
    return best[1]


def distance(one, two):
    return abs(one[0] - two[0]) + abs(one[1] - two[1])


def stub_length(net, kept, remaining):
    """Kept wire that serves no remaining pin, held only by wiring above M3."""
    pins = [((inst, pin), net.layout.pin_shapes(inst, pin)) for inst, pin in sorted(remaining)]
    links = graph(kept, pins)
    nodes = set(range(len(kept))) | {("pin", index) for index in range(len(pins))}
    current = set(nodes)
    anchors = {("pin", index) for index in range(len(pins))}
    while True:
        removed = set()
        if len(anchors) <= 1:
            removed = current - anchors
        else:
            for block in blocks(current, links):
                cut = [node for node in block if any(o in current and o not in block for o in links[node])]
                if len(cut) <= 1 and not (block & anchors - set(cut)):
                    removed |= block - set(cut)
        removed -= anchors
        if not removed:
            break
        current -= removed
    dead = [kept[index] for index in range(len(kept)) if index not in current]
    return length(dead)


def command_splice(pruned_path, routed_path, plan_path, out_path, report_path):
    library = Library([TECH_LEF] + CELL_LEFS)
    plan = []
    for line in Path(plan_path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        plan.append(line.split("\t"))
    if not plan:
        raise WiringError(f"{plan_path} holds no net")
    wanted = {row[1] for row in plan} | {row[2] for row in plan}
    pruned = Layout(pruned_path, library, wanted)
    routed = Layout(routed_path, library, wanted)
    replaced, report = {}, []
    for kind, name, routed_as, gained, anchor in plan:
        if routed_as not in routed.nets:
            raise WiringError(f"{routed_as} is not in {routed_path}")
        new = Net(routed, routed_as, routed.net_text(routed_as), block_pins=True)
        if not new.paths:
            raise WiringError(f"{routed_as} is not routed")
        old = Net(pruned, name, pruned.net_text(name))
        if kind == "route":
            if old.paths:
                raise WiringError(f"new net {name} has wiring in {pruned_path}")
        elif kind != "connect":
            raise WiringError(f"unknown plan row {kind}")
        replaced[name] = statement(old.head, old.paths + new.paths)
        report.append(f"{name:<28} {kind:<7} {len(new.paths):>4} paths {length(new.shapes) / 1000:>8.2f} um")
    missing = [path for path in used_vias(replaced.values()) if path not in pruned.vias]
    if missing:
        raise WiringError(f"vias {' '.join(sorted(missing))} are not defined in {pruned_path}")
    rewrite(pruned, replaced, out_path)
    Path(report_path).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def used_vias(texts):
    found = set()
    for text in texts:
        found.update(re.findall(r"\)\s+([A-Za-z]\S*)(?=\s|$)", text))
    return found - {"RECT", "NEW"}


def command_check(layout_path, list_path):
    library = Library([TECH_LEF] + CELL_LEFS)
    names = read_names(list_path)
    layout = Layout(layout_path, library, set(names))
    failures = []
    foreign = {}
    nets = {}
    for name in names:
        if name not in layout.nets:
            raise WiringError(f"net {name} is not in {layout_path}")
        nets[name] = Net(layout, name, layout.net_text(name))
        for pin in nets[name].pins:
            foreign[pin] = name
    for name, net in nets.items():
        pins = [(pin, layout.pin_shapes(*pin)) for pin in net.pins]
        links = graph(net.shapes, pins)
        nodes = set(range(len(net.shapes))) | {("pin", index) for index in range(len(pins))}
        seen, count = components(nodes, links)
        untouched = [" ".join(pins[index][0]) for index in range(len(pins)) if not links[("pin", index)]]
        if count != 1:
            failures.append(f"{name}: {count} parts")
        if untouched:
            failures.append(f"{name}: no wire on {', '.join(untouched)}")
        others = [(pin, layout.pin_shapes(*pin)) for pin, owner in foreign.items() if owner != name]
        for pin, boxes in others:
            if any(layer in shape["layers"] and overlap(box, shape["layers"][layer])
                   for shape in net.shapes for layer, box in boxes):
                failures.append(f"{name}: wire on pin {' '.join(pin)} of net {foreign[pin]}")
        print(f"{'fail' if failures and failures[-1].startswith(name + ':') else 'pass'}  {name}:"
              f" {len(net.pins)} pins, {len(net.shapes)} shapes, {count} part{'s' if count != 1 else ''}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def main():
    commands = {"prune": (command_prune, 7), "splice": (command_splice, 5), "check": (command_check, 2)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        print(__doc__, file=sys.stderr)
        return 2
    function = commands[sys.argv[1]][0]
    try:
        return function(*sys.argv[2:]) or 0
    except WiringError as error:
        print(f"metal_wiring: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# check_targets.py: floorplan and scan targets of a placed DEF
# ===========================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ================================================================ targets

ASPECT                = 1.4
ASPECT_TOLERANCE      = 0.02        # relative
UTILIZATION           = 50.0        # percent, at floorplan
UTILIZATION_TOLERANCE = 2.0         # percentage points
DIE_ASPECT_TOLERANCE  = 0.01        # relative, where the settings give DIE_AREA_MAX
KEEPOUT_MIN_UM        = 1.0         # where the settings give no MACRO_HALO
ALLOWED_ORIENTS       = {"R0", "MY"}
TOP_SIGNAL_LAYER      = "M7"
RESERVE_LAYER         = "M7"
RESERVE_EVERY         = 3
SCAN_CHAINS           = 16
PLAIN_FLOPS           = r"^(DFF|ASYNC_DFF)"

# Reset synchronizer flops stay out of scan, because test_mode bypasses them.
SYNCHRONIZER_FLOPS    = r"^u_reset_(core|axil)\b"

# First rule that matches a port gives its die edge.
PIN_SIDES = [
    ("s_axis_*",   "west"),
    ("m_axis_*",   "east"),
    ("s_axil_*",   "north"),
    ("axil_clk",   "north"),
    ("axil_rst_n", "north"),
    ("clk",        "south"),
    ("rst_n",      "south"),
    ("scan_en",    "south"),
    ("test_mode",  "south"),
    ("scan_in*",   "south"),
    ("scan_out*",  "south"),
]


class Unreadable(Exception):
    pass


# ================================================================ settings

class Settings:
    """The make assignments of a settings file and of the files it includes."""

    ASSIGNMENT = re.compile(r"^\s*(?:(?:export|override)\s+)*([A-Za-z_][\w.-]*)\s*(:::=|::=|:=|\?=|\+=|!=|=)\s*(.*?)\s*$")
    CONDITIONALS = ("ifeq", "ifneq", "ifdef", "ifndef")

    def __init__(self, path):
        self.path = path
        self.text = ""           # comments stripped, includes expanded in place
        self.values = {}         # name: (value or None, assigned under a conditional)
        self.read(path, [])

    def read(self, path, parents):
        real = os.path.realpath(path)
        if real in parents:
            raise Unreadable(f"{path} includes itself")
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        depth = 0
        for line in re.sub(r"\\\n", " ", text).splitlines():
            line = re.sub(r"#.*", "", line)
            words = line.split()
            if words[:1] and words[0] in ("include", "-include", "sinclude"):
                for name in words[1:]:
                    if "$" in name:
                        raise Unreadable(f"{path}: cannot follow 'include {name}'")
                    # Make runs from the repository root, so includes are relative to it.
                    included = os.path.join(ROOT, name)
                    if words[0] == "include" or os.path.exists(included):
                        self.read(included, parents + [real])
                continue
            if words[:1] and words[0] in self.CONDITIONALS:
                depth += 1
            elif words[:1] == ["endif"]:
                depth = max(0, depth - 1)
            self.text += line + "\n"
            found = self.ASSIGNMENT.match(line)
            if not found:
                continue
            name, operator, value = found.groups()
            if operator == "?=" and name in self.values:
                continue
            if operator == "+=" and name in self.values:
                earlier = self.values[name][0]
                value = None if earlier is None else f"{earlier} {value}".strip()
            elif operator == "!=":
                value = None
            self.values[name] = (value, depth > 0)

    def number(self, name, default):
        if name not in self.values:
            return default
        value, conditional = self.values[name]
        if conditional:
            raise Unreadable(f"{os.path.basename(self.path)} sets {name} under a conditional")
        for _ in range(10):
            if value is None or "$" not in value:
                break
            value = re.sub(r"\$[({](\w+)[)}]",
                           lambda reference: self.values.get(reference.group(1), ("", False))[0] or "", value)
        try:
            return float(value.strip('"'))
        except (AttributeError, ValueError):
            raise Unreadable(f"{os.path.basename(self.path)} sets {name} to {self.values[name][0]!r}, not a number")


def settings_text(path):
    """The settings with their includes in place, for lef_check.py to search."""
    return Settings(path).text


# ================================================================ LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}           # pin: (direction, use)
        self.shapes = defaultdict(list)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items()
                if way == direction and use not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.directions = {}     # layer: HORIZONTAL or VERTICAL
        self.layer_order = []    # routing layers, bottom up

    def read(self, path):
        try:
            with open(path, errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        master = site = layer = pin = None
        in_port = False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                master = self.masters.setdefault(words[1], Master(words[1]))
            elif key == "SITE" and len(words) > 1 and master is None:
                site = words[1]
            elif key == "LAYER" and len(words) == 2 and master is None and site is None:
                layer = words[1]
            elif key == "END" and len(words) > 1:
                if master and words[1] == master.name:
                    master = None
                elif pin and words[1] == pin:
                    pin = None
                elif site and words[1] == site:
                    site = None
                elif layer and words[1] == layer:
                    layer = None
            elif key == "END":
                in_port = False
            elif master is not None:
                if key == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = ("INPUT", "SIGNAL")
                elif key == "DIRECTION" and pin:
                    master.pins[pin] = (words[1], master.pins[pin][1])
                elif key == "USE" and pin:
                    master.pins[pin] = (master.pins[pin][0], words[1])
                elif key == "PORT" and pin:
                    in_port = True
                elif key == "RECT" and pin and in_port:
                    numbers = [float(word) for word in words[1:] if word != ";"][-4:]
                    master.shapes[pin].append(tuple(numbers))
            elif site is not None and key == "SIZE":
                self.sites[site] = (float(words[1]), float(words[3]))
            elif layer is not None:
                if key == "TYPE" and words[1] == "ROUTING" and layer not in self.layer_order:
                    self.layer_order.append(layer)
                elif key == "DIRECTION":
                    self.directions[layer] = words[1]


# ================================================================ DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.halo = None         # (left, bottom, right, top)


class Design:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []           # (site, x, y, orient, nx, ny, step_x, step_y)
        self.tracks = []         # (axis, start, count, step, layers)
        self.components = {}
        self.pins = {}           # name: dict(net, use, special, place, layers)
        self.blockages = []      # (kind, layer or None, box, soft)
        self.nets = {}           # name: [(instance or PIN, pin)]
        self.net_layers = set()
        self.read()

    def read(self):
        try:
            with open(self.path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{self.path}: {error}")
        tokens = []
        for token in re.findall(r'"[^"]*"|\S+', text):
            if len(token) > 1 and token.endswith(";") and not token.endswith("\\;"):
                tokens += [token[:-1], ";"]
            else:
                tokens.append(token)
        self.tokens, self.at = tokens, 0
        try:
            self.parse()
        except (IndexError, ValueError) as error:
            raise Unreadable(f"{self.path}: cannot parse near token {self.at} ({error})")
        if self.die is None:
            raise Unreadable(f"{self.path}: no DIEAREA")

    def statement(self):
        """Tokens up to the next ';', which is consumed."""
        start = self.at
        while self.tokens[self.at] != ";":
            self.at += 1
        self.at += 1
        return self.tokens[start:self.at - 1]

    def parse(self):
        tokens = self.tokens
        while self.at < len(tokens):
            key = tokens[self.at]
            if key == "END" and tokens[self.at + 1] == "DESIGN":
                return
            if key == "UNITS":
                words = self.statement()
                self.units = int(float(words[3]))
            elif key == "DIEAREA":
                points = self.points(self.statement()[1:])
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                words = self.statement()
                nx = ny = 1
                step_x = step_y = 0
                if "DO" in words:
                    at = words.index("DO")
                    nx, ny = int(words[at + 1]), int(words[at + 3])
                    if "STEP" in words:
                        at = words.index("STEP")
                        step_x, step_y = int(words[at + 1]), int(words[at + 2])
                self.rows.append((words[2], int(words[3]), int(words[4]), words[5], nx, ny, step_x, step_y))
            elif key == "TRACKS":
                words = self.statement()
                count, step, at = words.index("DO") + 1, words.index("STEP") + 1, words.index("LAYER")
                self.tracks.append((words[1], int(words[2]), int(words[count]), int(words[step]), words[at + 1:]))
            elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                self.statement()
                getattr(self, "read_" + key.lower())()
            elif key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "GCELLGRID"):
                self.statement()
            elif key in ("PROPERTYDEFINITIONS", "VIAS", "SPECIALNETS", "REGIONS", "GROUPS", "NONDEFAULTRULES",
                         "STYLES", "FILLS", "SLOTS", "SCANCHAINS", "COMPONENTMASKSHIFT", "PINPROPERTIES", "HISTORY"):
                self.skip_section(key)
            else:
                self.at += 1
        raise ValueError("no END DESIGN, so the file is cut off")

    def skip_section(self, key):
        tokens = self.tokens
        while not (tokens[self.at] == "END" and tokens[self.at + 1] == key):
            self.at += 1
            if key in ("COMPONENTMASKSHIFT", "HISTORY") and tokens[self.at - 1] == ";":
                return
        self.at += 2

    def entries(self, section):
        """Each '- name ... ;' entry of a section, as its tokens."""
        tokens = self.tokens
        while not (tokens[self.at] == "END" and tokens[self.at + 1] == section):
            if tokens[self.at] == "-":
                self.at += 1
                yield self.statement()
            else:
                self.at += 1
        self.at += 2

    @staticmethod
    def points(words):
        """( x y ) pairs; '*' repeats the previous coordinate."""
        found, at, last = [], 0, (0, 0)
        while at < len(words):
            if words[at] == "(":
                x = last[0] if words[at + 1] == "*" else int(float(words[at + 1]))
                y = last[1] if words[at + 2] == "*" else int(float(words[at + 2]))
                last = (x, y)
                found.append(last)
                at += 4
            else:
                at += 1
        return found

    def read_components(self):
        for words in self.entries("COMPONENTS"):
            component = Component(words[0], words[1])
            at = 2
            while at < len(words):
                if words[at] in ("PLACED", "FIXED", "COVER"):
                    component.status = words[at]
                    component.x, component.y = int(words[at + 2]), int(words[at + 3])
                    component.orient = words[at + 5]
                    at += 6
                elif words[at] == "HALO":
                    at += 1
                    if words[at] == "SOFT":
                        at += 1
                    component.halo = tuple(int(word) for word in words[at:at + 4])
                    at += 4
                else:
                    at += 1
            self.components[component.name] = component

    def read_pins(self):
        for words in self.entries("PINS"):
            pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "special": False, "place": None, "layers": []}
            for at, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[at + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[at + 1]
                elif word == "USE":
                    pin["use"] = words[at + 1]
                elif word == "SPECIAL":
                    pin["special"] = True
                elif word == "LAYER":
                    pin["layers"].append(words[at + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (int(words[at + 2]), int(words[at + 3]))
            self.pins[words[0]] = pin

    def read_blockages(self):
        for words in self.entries("BLOCKAGES"):
            kind = words[0]
            layer = words[1] if kind == "LAYER" else None
            soft = "SOFT" in words or "PARTIAL" in words
            at = 0
            while at < len(words):
                if words[at] == "RECT":
                    (x1, y1), (x2, y2) = self.points(words[at + 1:at + 9])
                    self.blockages.append((kind, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), soft))
                    at += 9
                else:
                    at += 1

    def read_nets(self):
        for words in self.entries("NETS"):
            name, pins, at = words[0], [], 1
            while at < len(words) and words[at] == "(":
                pins.append((words[at + 1], words[at + 2]))
                at += 4
            self.nets[name] = pins
            routed = False
            for at, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routed = True
                    self.net_layers.add(words[at + 1])
                elif word == "NEW" and routed:
                    self.net_layers.add(words[at + 1])

    def um(self, value):
        return value / self.units


# ================================================================ geometry

ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def box_of(component, master, units):
    width, height = round(master.width * units), round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, halo):
    left, bottom, right, top = halo
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def core_of(design, library):
    boxes = []
    for site, x, y, orient, nx, ny, step_x, step_y in design.rows:
        if site not in library.sites:
            raise Unreadable(f"site {site} of the rows is in no LEF")
        width, height = (round(size * design.units) for size in library.sites[site])
        right = x + (nx - 1) * step_x + width if nx > 1 else x + width
        top = y + (ny - 1) * step_y + height if ny > 1 else y + height
        boxes.append((x, y, right, top))
    if not boxes:
        raise Unreadable(f"{design.path}: no ROW")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)), boxes


def pin_side_in_frame(master):
    """The edge that holds most signal pins, in the macro's own frame."""
    votes = defaultdict(int)
    for pin, shapes in master.shapes.items():
        if master.pins.get(pin, ("", ""))[1] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in shapes:
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            gaps = {"west": x, "east": master.width - x, "south": y, "north": master.height - y}
            votes[min(gaps, key=gaps.get)] += 1
    return max(votes, key=votes.get) if votes else None


def placed_side(side, orient):
    flips = {
        "N": {},
        "FN": {"west": "east", "east": "west"},
        "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
        "FS": {"north": "south", "south": "north"},
    }
    return flips.get(orient, {}).get(side, side) if orient in flips else None


# ================================================================ checks

def check_aspect(design, library):
    core, _ = core_of(design, library)
    width, height = design.um(core[2] - core[0]), design.um(core[3] - core[1])
    ratio = width / height
    passed = abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE
    return passed, f"core {width:.2f} x {height:.2f} um, {ratio:.3f}:1 (target {ASPECT}:1 within {ASPECT_TOLERANCE:.0%})"


def check_die_area(design, limit):
    width, height = design.um(design.die[2] - design.die[0]), design.um(design.die[3] - design.die[1])
    area = width * height
    return area <= limit, f"die {width:.3f} x {height:.3f} um, {area:.0f} um2 (at most {limit:g} um2)"


def check_die_aspect(design):
    width, height = design.um(design.die[2] - design.die[0]), design.um(design.die[3] - design.die[1])
    ratio = width / height
    passed = abs(ratio / ASPECT - 1) <= DIE_ASPECT_TOLERANCE
    return passed, f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1 (target {ASPECT}:1 within {DIE_ASPECT_TOLERANCE:.0%})"


def check_utilization(floorplan, library, target):
    core, _ = core_of(floorplan, library)
    core_area = floorplan.um(core[2] - core[0]) * floorplan.um(core[3] - core[1])
    missing = sorted({c.master for c in floorplan.components.values() if c.master not in library.masters})
    if missing:
        raise Unreadable(f"masters in no LEF: {', '.join(missing[:5])}")
    cells = sum(library.masters[c.master].width * library.masters[c.master].height
                for c in floorplan.components.values() if not library.masters[c.master].is_block)
    macros = sum(library.masters[c.master].width * library.masters[c.master].height
                 for c in floorplan.components.values() if library.masters[c.master].is_block)
    percent = 100 * (cells + macros) / core_area
    passed = abs(percent - target) <= UTILIZATION_TOLERANCE
    return passed, (f"{percent:.1f}% ({cells:.0f} um2 cells + {macros:.0f} um2 macros over {core_area:.0f} um2) "
                    f"in {os.path.basename(floorplan.path)} (target {target:g} +- {UTILIZATION_TOLERANCE:.0f} points)")


def macros_of(design, library):
    return [c for c in design.components.values() if c.master in library.masters and library.masters[c.master].is_block]


def check_orientation(design, library):
    macros = macros_of(design, library)
    if not macros:
        return False, "no macro in the DEF"
    named = {m.name: ORIENT_NAMES.get(m.orient, m.orient) for m in macros}
    wrong = [f"{name} {orient}" for name, orient in named.items() if orient not in ALLOWED_ORIENTS]
    counts = defaultdict(int)
    for orient in named.values():
        counts[orient] += 1
    figure = f"{len(macros)} macros ({', '.join(f'{n} {o}' for o, n in sorted(counts.items()))})"
    return not wrong, figure + (f", not R0 or MY: {', '.join(wrong[:4])}" if wrong else "")


def keepouts(design, library, macro, box, row_boxes):
    """Keep-out on each side (west, south, east, north) in DEF units: the halo, a hard placement
    blockage that runs along the whole side, or the gap to the nearest row that faces the side."""
    sides = [0, 0, 0, 0]
    if macro.halo:
        sides = list(macro.halo)
    for kind, _, rect, soft in design.blockages:
        if kind != "PLACEMENT" or soft:
            continue
        if rect[1] <= box[1] and rect[3] >= box[3]:
            if rect[0] < box[0] <= rect[2]:
                sides[0] = max(sides[0], box[0] - rect[0])
            if rect[0] <= box[2] < rect[2]:
                sides[2] = max(sides[2], rect[2] - box[2])
        if rect[0] <= box[0] and rect[2] >= box[2]:
            if rect[1] < box[1] <= rect[3]:
                sides[1] = max(sides[1], box[1] - rect[1])
            if rect[1] <= box[3] < rect[3]:
                sides[3] = max(sides[3], rect[3] - box[3])
    gaps = [None, None, None, None]
    for row in row_boxes:
        if overlap(row, box):
            gaps = [0, 0, 0, 0]
            break
        if row[1] < box[3] and box[1] < row[3]:
            if row[2] <= box[0]:
                gaps[0] = min(gaps[0] if gaps[0] is not None else 1 << 62, box[0] - row[2])
            if row[0] >= box[2]:
                gaps[2] = min(gaps[2] if gaps[2] is not None else 1 << 62, row[0] - box[2])
        if row[0] < box[2] and box[0] < row[2]:
            if row[3] <= box[1]:
                gaps[1] = min(gaps[1] if gaps[1] is not None else 1 << 62, box[1] - row[3])
            if row[1] >= box[3]:
                gaps[3] = min(gaps[3] if gaps[3] is not None else 1 << 62, row[1] - box[3])
    # A side with no row beyond it faces the core edge and needs no keep-out.
    return [max(side, gap) if gap is not None else None for side, gap in zip(sides, gaps)]


def check_macro_place(design, library, least_um):
    core, row_boxes = core_of(design, library)
    macros = macros_of(design, library)
    if not macros:
        return False, "no macro in the DEF"
    boxes = {m.name: box_of(m, library.masters[m.master], design.units) for m in macros}
    need = round(least_um * design.units)
    faults = []
    unplaced = [m.name for m in macros if m.status not in ("PLACED", "FIXED")]
    if unplaced:
        faults.append(f"unplaced: {', '.join(unplaced[:4])}")
    outside = [name for name, b in boxes.items() if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]]
    if outside:
        faults.append(f"outside the core: {', '.join(outside[:4])}")
    least = None
    for macro in macros:
        inner = [side for side in keepouts(design, library, macro, boxes[macro.name], row_boxes) if side is not None]
        if any(side < need for side in inner):
            faults.append(f"{macro.name} keeps out {design.um(min(inner)):.2f} um")
        if inner:
            least = min(inner) if least is None else min(least, min(inner))

    # Bodies grown by the halo may touch, but reach no other macro and no cell.
    halos = {name: grown(box, [need] * 4) for name, box in boxes.items()}
    names = sorted(boxes)
    for at, one in enumerate(names):
        for other in names[at + 1:]:
            if overlap(halos[one], boxes[other]):
                faults.append(f"{one} and {other} stand closer than the halo")
    crowded = [c.name for c in design.components.values()
               if c.status in ("PLACED", "FIXED") and c.master in library.masters and not library.masters[c.master].is_block
               and any(overlap(box_of(c, library.masters[c.master], design.units), halo) for halo in halos.values())]
    if crowded:
        faults.append(f"{len(crowded)} cells inside a halo ({', '.join(crowded[:3])})")
    figure = (f"{len(macros)} macros inside the core, keep-out at least {design.um(least or 0):.2f} um "
              f"(halo {least_um:g} um)")
    return not faults, figure + ("; " + "; ".join(faults[:4]) if faults else "")


def check_facing_pairs(design, library):
    macros = macros_of(design, library)
    if not macros:
        return False, "no macro in the DEF"
    boxes = {m.name: box_of(m, library.masters[m.master], design.units) for m in macros}
    sides = {m.name: placed_side(pin_side_in_frame(library.masters[m.master]), m.orient) for m in macros}
    faults = [f"{m.name} has its pins on the {sides[m.name]} edge" for m in macros if sides[m.name] not in ("east", "west")]

    # Each macro with its pins to the east takes the nearest west-facing twin across a clear channel.
    chosen = {}
    for macro in (m for m in macros if sides[m.name] == "east"):
        mine, best = boxes[macro.name], None
        for other in (m for m in macros if sides[m.name] == "west" and m.master == macro.master):
            theirs = boxes[other.name]
            shared = min(mine[3], theirs[3]) - max(mine[1], theirs[1])
            if theirs[0] < mine[2] or shared < 0.5 * min(mine[3] - mine[1], theirs[3] - theirs[1]):
                continue
            channel = (mine[2], max(mine[1], theirs[1]), theirs[0], min(mine[3], theirs[3]))
            if any(overlap(channel, boxes[third]) for third in boxes if third not in (macro.name, other.name)):
                continue
            if best is None or theirs[0] < boxes[best][0]:
                best = other.name
        if best is not None:
            chosen[macro.name] = best
    taken = defaultdict(list)
    for east, west in chosen.items():
        taken[west].append(east)
    faults += [f"{west} faces {', '.join(easts)}" for west, easts in taken.items() if len(easts) > 1]
    paired = set(chosen) | set(taken)
    single = sorted(m.name for m in macros if m.name not in paired and sides[m.name] in ("east", "west"))
    if single:
        faults.append(f"no facing partner: {', '.join(single[:4])}")
    widths = [design.um(boxes[west][0] - boxes[east][2]) for east, west in chosen.items()]
    figure = f"{len(widths)} pairs"
    if widths:
        figure += f", channels {min(widths):.2f} to {max(widths):.2f} um"
    return not faults and bool(widths), figure + ("; " + "; ".join(faults[:4]) if faults else "")


def side_of(design, point):
    x, y = point
    gaps = {"west": x - design.die[0], "east": design.die[2] - x, "south": y - design.die[1], "north": design.die[3] - y}
    return min(gaps, key=gaps.get)


def check_pin_sides(design):
    faults, judged = [], 0
    for name, pin in sorted(design.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            faults.append(f"{name} has no stated edge")
        elif pin["place"] is None:
            faults.append(f"{name} is not placed")
        elif side_of(design, pin["place"]) != wanted:
            faults.append(f"{name} on the {side_of(design, pin['place'])} edge, not {wanted}")
        judged += 1
    if not judged:
        return False, "no signal pin in the DEF"
    return not faults, f"{judged - len(faults)} of {judged} pins on their edges" + ("; " + "; ".join(faults[:4]) if faults else "")


def layer_rank(library, layer):
    order = library.layer_order or [f"M{n}" for n in range(1, 10)]
    return order.index(layer) if layer in order else None


def settings_top_layer(settings):
    """The top signal layer that each form of the setting states last."""
    patterns = [(r"\bMAX_ROUTING_LAYER\b\s*(?:[:?+]?=|\s)\s*\"?(\w+)", re.I),
                (r"\bSIGNAL_LAYERS\b\s*[:?+]?=\s*\"?\w+-(\w+)", 0),
                (r"set_routing_layers\b[^\n]*?-signal\s+\{?\w+-(\w+)", 0)]
    found = []
    for pattern, flags in patterns:
        found += re.findall(pattern, settings.text, flags)[-1:]
    return found


def check_top_layer(design, library, settings):
    top = layer_rank(library, TOP_SIGNAL_LAYER)
    above = lambda layer: (layer_rank(library, layer) or 0) > top
    faults = []
    if settings:
        stated = settings_top_layer(settings)
        name = os.path.basename(settings.path)
        if not stated:
            faults.append(f"{name} states no top signal layer")
        faults += [f"{name} routes signals up to {layer}" for layer in stated if above(layer)]
        basis = f"{name}: {', '.join(stated) or 'none'}"
    else:
        tracked = sorted({layer for *_, layers in design.tracks for layer in layers if above(layer)})
        faults += [f"tracks on {layer}" for layer in tracked]
        basis = "tracks up to " + max((layer for *_, layers in design.tracks for layer in layers),
                                      key=lambda layer: layer_rank(library, layer) or 0, default="none")
    wired = sorted(layer for layer in design.net_layers if above(layer))
    if wired:
        faults.append(f"signal wires on {', '.join(wired)}")
    pinned = sorted({f"{name} on {layer}" for name, pin in design.pins.items()
                     if not pin["special"] and pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"] if above(layer)})
    if pinned:
        faults.append(f"signal pins above {TOP_SIGNAL_LAYER}: {', '.join(pinned[:3])}")
    return not faults, f"signals up to {TOP_SIGNAL_LAYER} ({basis})" + ("; " + "; ".join(faults[:4]) if faults else "")


def check_reserve(design, library):
    direction = library.directions.get(RESERVE_LAYER)
    if direction is None:
        raise Unreadable(f"layer {RESERVE_LAYER} is in no LEF")
    axis = "X" if direction == "VERTICAL" else "Y"
    grids = [(start, count, step) for kind, start, count, step, layers in design.tracks if kind == axis and RESERVE_LAYER in layers]
    if not grids:
        return False, f"no {axis} tracks on {RESERVE_LAYER}"
    start, count, step = grids[0]
    low, high = (design.die[1], design.die[3]) if axis == "X" else (design.die[0], design.die[2])
    spans = defaultdict(list)
    rects = [rect for kind, layer, rect, _ in design.blockages if kind == "LAYER" and layer == RESERVE_LAYER]
    for rect in rects:
        across = (rect[0], rect[2]) if axis == "X" else (rect[1], rect[3])
        along = (rect[1], rect[3]) if axis == "X" else (rect[0], rect[2])
        first = max(0, -(-(across[0] - start) // step))
        last = min(count - 1, (across[1] - start) // step)
        for index in range(first, last + 1):
            spans[index].append(along)

    def covered(index):
        reach = low
        for begin, end in sorted(spans.get(index, [])):
            if begin > reach:
                return False
            reach = max(reach, end)
        return reach >= high

    full = {index for index in spans if covered(index)}
    best = max(range(RESERVE_EVERY), key=lambda phase: sum(1 for i in full if i % RESERVE_EVERY == phase))
    wanted = [i for i in range(count) if i % RESERVE_EVERY == best]
    missing = [i for i in wanted if i not in full]
    extra = sorted(i for i in spans if i % RESERVE_EVERY != best)
    faults = []
    if missing:
        faults.append(f"{len(missing)} tracks of the phase not covered over the whole die (first at "
                      f"{design.um(start + missing[0] * step):.3f} um)")
    if extra:
        faults.append(f"{len(extra)} tracks of the other phases blocked (first at {design.um(start + extra[0] * step):.3f} um)")
    figure = (f"{len(wanted) - len(missing)} of {count} {RESERVE_LAYER} tracks reserved, every {RESERVE_EVERY}rd from "
              f"index {best}, by {len(rects)} obstructions")
    return not faults, figure + ("; " + "; ".join(faults) if faults else "")


# ================================================================ scan

class Netlist:
    def __init__(self, design, library):
        self.design, self.library = design, library
        self.net_of = {}         # (instance, pin): net
        self.driver = {}         # net: (instance or PIN, pin)
        for net, pins in design.nets.items():
            for instance, pin in pins:
                self.net_of[instance, pin] = net
                if instance == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (instance, pin)
                elif self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        component = self.design.components.get(instance)
        return self.library.masters.get(component.master) if component else None

    def direction(self, instance, pin):
        master = self.master(instance)
        return master.pins.get(pin, ("", ""))[0] if master else ""

    def is_buffer(self, instance):
        master = self.master(instance)
        return bool(master) and len(master.signal_pins("INPUT")) == 1 and len(master.signal_pins("OUTPUT")) == 1

    def is_scan_flop(self, instance):
        master = self.master(instance)
        return bool(master) and {"SI", "SE"} <= master.pins.keys() and "GCLK" not in master.pins

    def outputs(self, instance):
        master = self.master(instance)
        return [self.net_of[instance, pin] for pin in master.signal_pins("OUTPUT") if (instance, pin) in self.net_of]

    def next_stops(self, net):
        """Scan inputs and scan_out ports that the net reaches through buffers and inverters."""
        stops, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    if fnmatch.fnmatchcase(pin, "scan_out*"):
                        stops.append(("PIN", pin))
                elif pin == "SI" and self.is_scan_flop(instance):
                    stops.append((instance, pin))
                elif self.direction(instance, pin) == "INPUT" and self.is_buffer(instance):
                    todo += self.outputs(instance)
        return stops

    def clock_of(self, instance, cache):
        net = self.net_of.get((instance, "CLK"))
        path = []
        while net is not None and net not in cache:
            path.append(net)
            source = self.driver.get(net)
            if source is None:
                net = None
            elif source[0] == "PIN":
                cache[net] = source[1]
                break
            elif self.is_buffer(source[0]):
                inputs = self.master(source[0]).signal_pins("INPUT")
                net = self.net_of.get((source[0], inputs[0]))
            elif "GCLK" in self.master(source[0]).pins:
                net = self.net_of.get((source[0], "CLK"))
            else:
                net = None
            if len(path) > 1000:
                net = None
        clock = cache.get(net) if net is not None else None
        for one in path:
            cache[one] = clock
        return clock


def check_scan(design, library, unstitched):
    netlist = Netlist(design, library)
    flops = sorted(c.name for c in design.components.values() if netlist.is_scan_flop(c.name))
    plain, synchronizers = [], []
    for component in design.components.values():
        if re.match(PLAIN_FLOPS, component.master):
            synchronizer = re.search(SYNCHRONIZER_FLOPS, component.name.replace("\\", ""))
            (synchronizers if synchronizer else plain).append(component.name)
    starts = sorted((p for p in design.pins if fnmatch.fnmatchcase(p, "scan_in*")), key=lambda p: int(re.sub(r"\D", "", p) or 0))
    stitched = any(netlist.next_stops(design.pins[p]["net"]) for p in starts if design.pins[p]["net"] in design.nets)
    if unstitched:
        if stitched:
            return False, "the chains are stitched, so they are judged: leave out --unstitched"
        return True, f"not judged: the chains are not stitched yet ({len(flops)} scan flops, {len(plain)} plain flops)"
    faults, lengths, member, clocks = [], [], {}, {}
    if len(starts) != SCAN_CHAINS:
        faults.append(f"{len(starts)} scan_in ports, not {SCAN_CHAINS}")
    for start in starts:
        index = re.sub(r"\D", "", start)
        net, chain, end = design.pins[start]["net"], [], None
        while net is not None:
            stops = netlist.next_stops(net)
            if len(stops) != 1:
                end = f"{len(stops)} next stops after {chain[-1] if chain else start}"
                break
            instance, pin = stops[0]
            if instance == "PIN":
                end = pin
                break
            if instance in member:
                end = f"{instance} again, first in chain {member[instance]}"
                break
            member[instance] = index
            chain.append(instance)
            outputs = netlist.outputs(instance)
            net = outputs[0] if len(outputs) == 1 else None
            if net is None:
                end = f"{instance}, which has {len(outputs)} output nets"
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        domains = {netlist.clock_of(flop, clocks) for flop in chain}
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {index} has clocks {', '.join(sorted(str(d) for d in domains))}")
        if chain and re.search(SYNCHRONIZER_FLOPS, chain[-1].replace("\\", "")):
            faults.append(f"chain {index} ends on the synchronizer flop {chain[-1]}")
        lengths.append(len(chain))
    loose = [flop for flop in flops if flop not in member]
    if loose:
        faults.append(f"{len(loose)} scan flops in no chain ({', '.join(loose[:3])})")
    if plain:
        faults.append(f"{len(plain)} flops without scan ({', '.join(plain[:3])})")
    figure = f"{len(starts)} chains over {len(member)} of {len(flops)} scan flops"
    if lengths:
        figure += f", {min(lengths)} to {max(lengths)} flops a chain"
    figure += f", {len(synchronizers)} synchronizer flops outside"
    return not faults, figure + ("; " + "; ".join(faults[:4]) if faults else "")


# ================================================================ main

def main(argv=None):
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file", metavar="DEF", help="placed DEF (after global placement)")
    parser.add_argument("--floorplan", help="DEF at floorplan, for the utilization (default: 2_floorplan.def beside DEF)")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the ASAP7 platform's)")
    parser.add_argument("--settings", help="the flow's settings, for the utilization, halo, die and top routing layer")
    parser.add_argument("--unstitched", action="store_true", help="the DEF is from before scan stitching")
    args = parser.parse_args(argv)

    lefs = args.lef or sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef")))
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.def_file), "2_floorplan.def")
    library = Library()
    try:
        if not lefs:
            raise Unreadable("no LEF files (give --lef, or set FLOW_HOME)")
        for path in lefs:
            library.read(path)
        design = Design(args.def_file)
    except Unreadable as error:
        print(f"{'input':<14} {error}  FAIL")
        return 2

    # An unreadable settings file fails only the checks that read it.
    settings, settings_error = None, None
    if args.settings:
        try:
            settings = Settings(args.settings)
        except Unreadable as error:
            settings_error = error

    def given():
        if settings_error is not None:
            raise settings_error
        return settings

    def setting(name, default):
        return given().number(name, default) if given() else default

    checks = [("aspect", lambda: check_aspect(design, library))]
    if settings and "DIE_AREA_MAX" in settings.values:
        checks += [
            ("die_area", lambda: check_die_area(design, setting("DIE_AREA_MAX", None))),
            ("die_aspect", lambda: check_die_aspect(design)),
        ]
    checks += [
        ("utilization", lambda: check_utilization(Design(floorplan_path), library,
                                                  setting("CORE_UTILIZATION", UTILIZATION))),
        ("orientation", lambda: check_orientation(design, library)),
        ("macro_place", lambda: check_macro_place(design, library, setting("MACRO_HALO", KEEPOUT_MIN_UM))),
        ("facing_pairs", lambda: check_facing_pairs(design, library)),
        ("pin_sides", lambda: check_pin_sides(design)),
        ("top_layer", lambda: check_top_layer(design, library, given())),
        ("m7_reserve", lambda: check_reserve(design, library)),
        ("scan_chains", lambda: check_scan(design, library, args.unstitched)),
    ]
    status = 0
    for name, check in checks:
        try:
            passed, figure = check()
        except Unreadable as error:
            passed, figure, status = False, f"cannot judge: {error}", 2
        print(f"{name:<14} {figure}  {'PASS' if passed else 'FAIL'}")
        if not passed and status == 0:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

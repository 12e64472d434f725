#!/usr/bin/env python3
# ===========================================================================
# mask_diff.py: masks that differ between two routed layouts
# ===========================================================================
"""Compare two routed DEFs of one technology mask by mask.

The DEFs are compared, not the GDS. The GDS of a block is written from its
DEF by merging the cell library, so it holds no layout fact that the DEF and
the library lack, while it has lost the net and instance names and merges
the shapes of neighbouring objects, so a changed mask can no longer be traced
to the nets that changed it. The DEF comparison assumes that both layouts use
the same cell library and technology LEF. A change inside a library cell is
not seen.

The base group stands for every cell mask up to and including the M1 shapes
inside cells. It differs when a component is added or removed, or when its
master, location, orientation or mask shift differs. M1 is reported as
differing as well in that case, because the cells' own M1 lies on the same
mask as the M1 routing.

A routing or cut layer differs when the wiring on it differs. Each net's
wiring is reduced to a sorted set per layer of wire segments (endpoints in a
fixed order, with width rule and extension), patches, and vias by definition
and position. A via counts on its cut layer and on both of its metal layers,
because its landing pads are drawn on the metal masks even where no wire
segment lies. Special wiring, pin shapes and fill are compared the same way.
"""

import argparse
import hashlib
import os
import sys
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

TECH_LEF = (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
            / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef")
BASE = "base"
EXAMPLES = 3
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Sections that draw nothing on a mask, read only for their statement count
COUNTED_SKIPPED = {"BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES"}
SINGLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                     "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "XTALK": 1,
               "FREQUENCY": 1, "ORIGINAL": 1, "SHIELDNET": 1, "VOLTAGE": 1, "FIXEDBUMP": 0}
COMPONENT_OPTIONS = {"SOURCE", "EEQMASTER", "GENERATE", "FOREIGN", "WEIGHT", "REGION",
                     "HALO", "ROUTEHALO", "PROPERTY"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "USE", "PROPERTY"}


class Unreadable(Exception):
    pass


def digest(items):
    return hashlib.blake2b("\n".join(sorted(items)).encode(), digest_size=16).digest()


# ================================================================ technology

class Technology:
    """Routing and cut layers bottom up, and the LEF vias with their layers."""

    def __init__(self, paths):
        self.order = []
        self.kinds = {}
        self.vias = {}
        for path in paths:
            self.read(path)
        if not self.order:
            raise Unreadable(f"no routing or cut layers in {', '.join(map(str, paths))}")

    def read(self, path):
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")

        block = None
        quoted = False
        via_layers = []
        for line in lines:
            text = line.split("#", 1)[0]

            # Multi-line LEF58 property strings
            if quoted:
                quoted = text.count('"') % 2 == 0
                continue
            if text.count('"') % 2:
                quoted = True
            words = text.split()
            if not words:
                continue

            if block is None:
                if words[0] in ("LAYER", "VIA") and len(words) > 1:
                    block = (words[0], words[1])
                    via_layers = []
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = ("OTHER", words[0])
                elif words[0] in ("MACRO", "SITE", "VIARULE", "NONDEFAULTRULE", "ARRAY") and len(words) > 1:
                    block = ("OTHER", words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == block[1]:
                if block[0] == "VIA":
                    self.vias[block[1]] = via_layers
                block = None
            elif block[0] == "LAYER" and words[0] == "TYPE" and len(words) > 1:
                if words[1] in ("ROUTING", "CUT") and block[1] not in self.kinds:
                    self.order.append(block[1])
                    self.kinds[block[1]] = words[1]
            elif block[0] == "VIA" and words[0] == "LAYER" and len(words) > 1:
                via_layers.append(words[1])

    def via_layers(self, name, layers):
        """Bottom metal, cut and top metal of a via drawn on the given layers."""
        unknown = [layer for layer in layers if layer not in self.kinds]
        if unknown:
            raise Unreadable(f"via {name} uses layers {' '.join(unknown)} that the LEF lacks")
        metals = sorted({layer for layer in layers if self.kinds[layer] == "ROUTING"}, key=self.order.index)
        cuts = sorted({layer for layer in layers if self.kinds[layer] == "CUT"}, key=self.order.index)
        if len(metals) != 2 or len(cuts) != 1:
            raise Unreadable(f"via {name} does not join two metals through one cut")
        return (metals[0], cuts[0], metals[1])


# ================================================================ DEF

class Layout:
    """The placement and the per-layer wiring digests of one routed DEF."""

    def __init__(self, path, technology):
        self.path = str(path)
        self.technology = technology
        self.units = None
        self.components = {}
        self.vias = {}
        self.rules = {}
        self.wiring = defaultdict(dict)
        self.sections = set()
        self.pending = defaultdict(lambda: defaultdict(set))
        self.read()

    def fail(self, number, message):
        raise Unreadable(f"{self.path}:{number}: {message}")

    # ------------------------------------------------------------ sections

    def read(self):
        try:
            handle = open(self.path, encoding="utf-8", errors="surrogateescape")
        except OSError as error:
            raise Unreadable(f"cannot read {self.path}: {error.strerror}")
        with handle:
            lines = enumerate(handle, 1)
            ended = False
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if ended:
                    self.fail(number, "text after END DESIGN")
                key = words[0]

                if key == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                elif key in SINGLE_STATEMENTS:
                    if words[-1] != ";":
                        self.fail(number, f"{key} statement without ';'")
                    if key == "UNITS":
                        self.units = " ".join(words)
                elif key in ("PROPERTYDEFINITIONS", "BEGINEXT"):
                    self.skip_block(lines, "PROPERTYDEFINITIONS" if key == "PROPERTYDEFINITIONS" else "ENDEXT")
                elif key in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS",
                             "NETS", "FILLS") or key in COUNTED_SKIPPED:
                    self.section(lines, number, words)
                else:
                    self.fail(number, f"section or statement not understood: {line.strip()[:80]}")
        if not ended:
            raise Unreadable(f"{self.path}: no END DESIGN, the file is truncated")
        if self.units is None:
            raise Unreadable(f"{self.path}: no UNITS statement")
        missing = {"COMPONENTS", "NETS"} - self.sections
        if missing:
            raise Unreadable(f"{self.path}: no {' or '.join(sorted(missing))} section")

        for (category, owner), layers in self.pending.items():
            for layer, items in layers.items():
                self.wiring[layer][(category, owner)] = digest(items)
        self.pending = None

        # An unrouted layout would compare as all same
        if not any(owner[0] == "net" for layer in self.wiring.values() for owner in layer):
            raise Unreadable(f"{self.path}: no net is routed")

    def skip_block(self, lines, closing):
        for _, line in lines:
            words = line.split()
            if words and (words[0] == closing or words[:2] == ["END", closing]):
                return
        raise Unreadable(f"{self.path}: ends inside {closing}")

    def section(self, lines, number, words):
        name = words[0]
        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
            self.fail(number, f"bad {name} header")
        expected = int(words[1])
        self.sections.add(name)
        handler = getattr(self, "read_" + name.lower(), None)
        count = 0
        for start, tokens in self.statements(lines, name):
            count += 1
            if handler:
                try:
                    handler(start, tokens)
                except IndexError:
                    self.fail(start, f"{name} statement cut short")
        if count != expected:
            self.fail(number, f"{name} header gives {expected} entries, the section holds {count}")

    def statements(self, lines, section):
        """Each statement of a section as (first line, words), up to its END line."""
        tokens = []
        start = None
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens:
                if words[0] == "END":
                    if words[1:] == [section]:
                        return
                    self.fail(number, f"unexpected '{line.strip()}' in {section}")
                if words[0] != "-":
                    self.fail(number, f"line not understood in {section}: {line.strip()[:80]}")
                start = number
            tokens.extend(words)
            if words[-1] == ";":
                yield start, tokens
                tokens = []
        raise Unreadable(f"{self.path}: ends inside {section}, the file is truncated")

    # ------------------------------------------------------------ definitions

    def read_vias(self, number, tokens):
        name = tokens[1]
        layers = []
        for index, word in enumerate(tokens):
            if word == "LAYERS":
                layers += tokens[index + 1:index + 4]
            elif word in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                layers.append(tokens[index + 1])
        if not layers:
            self.fail(number, f"via {name} names no layers")
        identity = name + "#" + hashlib.blake2b(" ".join(tokens).encode(), digest_size=6).hexdigest()
        try:
            self.vias[name] = (self.technology.via_layers(name, layers), identity)
        except Unreadable as error:
            self.fail(number, str(error))

    def read_nondefaultrules(self, number, tokens):
        widths = {}
        for option in split_options(tokens)[1:]:
            if option[0] == "LAYER":
                values = dict(zip(option[2::2], option[3::2]))
                widths[option[1]] = " ".join(f"{key}={values[key]}" for key in
                                             ("WIDTH", "DIAGWIDTH", "WIREEXT") if key in values)
            elif option[0] not in ("HARDSPACING", "VIA", "USEVIA", "USEVIARULE", "MINCUTS", "PROPERTY"):
                self.fail(number, f"rule option {option[0]} not understood")
        self.rules[tokens[1]] = widths

    def via(self, number, name):
        if name in self.vias:
            return self.vias[name]
        layers = self.technology.vias.get(name)
        if layers is None:
            self.fail(number, f"'{name}' is neither a via of the DEF or LEF nor a known word")
        try:
            self.vias[name] = (self.technology.via_layers(name, layers), name)
        except Unreadable as error:
            self.fail(number, str(error))
        return self.vias[name]

    def check_layer(self, number, layer, kind="ROUTING"):
        if self.technology.kinds.get(layer) != kind:
            self.fail(number, f"'{layer}' is not a {kind.lower()} layer of the LEF")

    # ------------------------------------------------------------ placement

    def read_components(self, number, tokens):
        options = split_options(tokens)
        head = options[0]
        if len(head) != 3 or tokens[-1] != ";":
            self.fail(number, "component statement not understood")
        place = "UNPLACED"
        shift = ""
        for option in options[1:]:
            word = option[0]
            if word in ("PLACED", "FIXED", "COVER"):
                if len(option) != 6 or option[1] != "(" or option[4] != ")" or option[5] not in ORIENTS:
                    self.fail(number, f"placement not understood: {' '.join(option)}")
                place = f"{option[2]} {option[3]} {option[5]}"
            elif word == "UNPLACED":
                place = "UNPLACED"
            elif word == "MASKSHIFT":
                shift = option[1]
            elif word not in COMPONENT_OPTIONS:
                self.fail(number, f"component option {word} not understood")
        self.components[head[1]] = f"{head[2]} {place} {shift}".rstrip()

    # ------------------------------------------------------------ pins and fill

    def read_pins(self, number, tokens):
        name = tokens[1]
        owner = name
        ports = [[[], ""]]
        for option in split_options(tokens)[1:]:
            word = option[0]
            if word == "PORT":
                ports.append([[], ""])
            elif word in ("LAYER", "POLYGON"):
                self.check_layer(number, option[1])
                ports[-1][0].append(((option[1],), " ".join(option)))
            elif word == "VIA":
                layers, identity = self.via(number, option[1])
                ports[-1][0].append((layers, " ".join([word, identity] + option[2:])))
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = " ".join(option[1:])
            elif word == "NET":
                owner = option[1]
            elif word not in PIN_OPTIONS and not word.startswith("ANTENNA"):
                self.fail(number, f"pin option {word} not understood")
        for shapes, place in ports:
            for layers, shape in shapes:
                for layer in layers:
                    self.pending[("pin", owner)][layer].add(f"{name} {place} {shape}")

    def read_fills(self, number, tokens):
        if tokens[1] == "LAYER":
            self.check_layer(number, tokens[2])
            layers = (tokens[2],)
        elif tokens[1] == "VIA":
            layers, identity = self.via(number, tokens[2])
            tokens = tokens[:2] + [identity] + tokens[3:]
        else:
            self.fail(number, "fill statement not understood")
        for layer in layers:
            self.pending[("fill", "(fill)")][layer].add(" ".join(tokens))

    # ------------------------------------------------------------ nets

    def connections(self, number, tokens):
        index = 2
        while tokens[index] in ("(", "MUSTJOIN"):
            if tokens[index] == "MUSTJOIN":
                index += 1
            try:
                index = tokens.index(")", index) + 1
            except ValueError:
                self.fail(number, "connection without ')'")
        return index

    def read_nets(self, number, tokens):
        name = tokens[1]
        index = self.connections(number, tokens)
        items = defaultdict(set)
        rule = None
        end = len(tokens) - 1
        while index < end:
            if tokens[index] != "+":
                self.fail(number, f"net {name}: '{tokens[index]}' not understood")
            word = tokens[index + 1]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.route(number, tokens, index + 2, items)
            elif word == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
            elif word in NET_OPTIONS:
                index += 2 + NET_OPTIONS[word]
            elif word == "PROPERTY":
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                self.fail(number, f"net {name}: option {word} not understood")

        if rule is not None:
            if rule not in self.rules:
                self.fail(number, f"net {name}: rule {rule} is not defined")
            for layer, layer_items in items.items():
                layer_items.add(f"rule {rule} {self.rules[rule].get(layer, '')}")
        wiring = self.wiring
        for layer, layer_items in items.items():
            wiring[layer][("net", name)] = digest(layer_items)

    def point(self, number, tokens, index, last):
        """A routing point with '*' resolved, and the index after it."""
        x, y = tokens[index + 1], tokens[index + 2]
        if tokens[index + 3] == ")":
            extension, index = "", index + 4
        elif tokens[index + 4] == ")":
            extension, index = tokens[index + 3], index + 5
        else:
            self.fail(number, "routing point not understood")
        if x == "*" or y == "*":
            if last is None:
                self.fail(number, "'*' in the first point of a path")
            if x == "*":
                x = last[0]
            if y == "*":
                y = last[1]
        return (x, y, extension), index

    def place_via(self, number, tokens, index, layer, last, mask, items):
        """Record a via on its three layers and return the layer the path goes on with."""
        name = tokens[index]
        (bottom, cut, top), identity = self.via(number, name)
        if last is None:
            self.fail(number, f"via {name} before any point")
        if layer not in (bottom, top):
            self.fail(number, f"via {name} does not touch {layer}")
        index += 1
        orient = "N"
        if index < len(tokens) and tokens[index] in ORIENTS:
            orient = tokens[index]
            index += 1
        array = ""
        if index < len(tokens) and tokens[index] == "DO":
            array = " ".join(tokens[index:index + 7])
            index += 7
        item = f"v {identity} {last[0]} {last[1]} {orient} {array} {mask}"
        items[bottom].add(item)
        items[cut].add(item)
        items[top].add(item)
        return index, top if layer == bottom else bottom

    def route(self, number, tokens, index, items):
        """Walk the regular wiring from its first layer name to the next option."""
        layer = tokens[index]
        self.check_layer(number, layer)
        index += 1
        width = ""
        mask = ""
        last = None
        virtual = False
        while True:
            word = tokens[index]
            if word == "(":
                point, index = self.point(number, tokens, index, last)
                if last is not None and not virtual:
                    ends = sorted((" ".join(last), " ".join(point)))
                    items[layer].add(f"w {ends[0]} {ends[1]} {width} {mask}")
                    mask = ""
                last = point
                virtual = False
            elif word == "NEW":
                layer = tokens[index + 1]
                self.check_layer(number, layer)
                index += 2
                width = mask = ""
                last = None
            elif word == "+" or word == ";":
                return index
            elif word == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif word == "TAPER":
                width = "taper"
                index += 1
            elif word == "TAPERRULE":
                rule = tokens[index + 1]
                if rule not in self.rules:
                    self.fail(number, f"taper rule {rule} is not defined")
                width = f"rule {rule} {self.rules[rule].get(layer, '')}"
                index += 2
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "RECT":
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    self.fail(number, "patch not understood")
                items[layer].add(f"r {last[0]} {last[1]} {' '.join(tokens[index + 2:index + 6])} {mask}")
                mask = ""
                index += 7
            elif word == "STYLE":
                self.fail(number, "wire styles are not handled")
            else:
                index, layer = self.place_via(number, tokens, index, layer, last, mask, items)
                mask = ""

    def read_specialnets(self, number, tokens):
        name = tokens[1]
        index = self.connections(number, tokens)
        items = self.pending[("special", name)]
        mask = ""
        end = len(tokens) - 1
        while index < end:
            if tokens[index] != "+":
                self.fail(number, f"special net {name}: '{tokens[index]}' not understood")
            word = tokens[index + 1]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if word == "SHIELD" else 2
                if tokens[index] != "+":
                    index = self.special_route(number, tokens, index, items)
            elif word == "SHAPE":
                index += 3
            elif word == "MASK":
                mask = tokens[index + 2]
                index += 3
            elif word in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                self.check_layer(number, layer)
                stop = index + 3
                while tokens[stop] not in ("+", ";"):
                    stop += 1
                items[layer].add(f"{word} {' '.join(tokens[index + 3:stop])} {mask}")
                mask = ""
                index = stop
            elif word == "VIA":
                via_name = tokens[index + 2]
                (bottom, cut, top), identity = self.via(number, via_name)
                stop = index + 3
                while tokens[stop] not in ("+", ";"):
                    stop += 1
                item = f"VIA {identity} {' '.join(tokens[index + 3:stop])} {mask}"
                for layer in (bottom, cut, top):
                    items[layer].add(item)
                mask = ""
                index = stop
            elif word in NET_OPTIONS:
                index += 2 + NET_OPTIONS[word]
            elif word == "PROPERTY":
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                self.fail(number, f"special net {name}: option {word} not understood")

    def special_route(self, number, tokens, index, items):
        """Walk the special wiring from its first layer name to the next option."""
        layer, width = tokens[index], tokens[index + 1]
        self.check_layer(number, layer)
        index += 2
        mask = ""
        last = None
        while True:
            word = tokens[index]
            if word == "(":
                point, index = self.point(number, tokens, index, last)
                if last is not None:
                    ends = sorted((" ".join(last), " ".join(point)))
                    items[layer].add(f"w {ends[0]} {ends[1]} {width} {mask}")
                    mask = ""
                last = point
            elif word == "NEW":
                layer, width = tokens[index + 1], tokens[index + 2]
                self.check_layer(number, layer)
                index += 3
                mask = ""
                last = None
            elif word == "+":
                option = tokens[index + 1]
                if option == "SHAPE":
                    index += 3
                elif option == "MASK":
                    mask = tokens[index + 2]
                    index += 3
                elif option == "STYLE":
                    self.fail(number, "wire styles are not handled")
                else:
                    return index
            elif word == ";":
                return index
            else:
                index, layer = self.place_via(number, tokens, index, layer, last, mask, items)
                mask = ""


def split_options(tokens):
    """The words of a statement split at each '+', without the closing ';'."""
    options = [[]]
    for word in tokens[:-1] if tokens[-1] == ";" else tokens:
        if word == "+":
            options.append([])
        else:
            options[-1].append(word)
    return [option for option in options if option]


# ================================================================ comparison

def compare(before, after, technology):
    """Rows of (mask, differs, count, noun, examples), base first, then the stack bottom up."""
    if before.units != after.units:
        raise Unreadable(f"the layouts differ in units: '{before.units}' and '{after.units}'")

    moved = sorted(name for name in before.components.keys() | after.components.keys()
                   if before.components.get(name) != after.components.get(name))
    rows = [(BASE, bool(moved), len(moved), "cells", moved[:EXAMPLES])]

    metal = first_metal(technology)
    used = before.wiring.keys() | after.wiring.keys() | {metal}
    for layer in technology.order:
        if layer not in used:
            continue
        old, new = before.wiring.get(layer, {}), after.wiring.get(layer, {})
        owners = sorted({key[1] for key in old.keys() | new.keys() if old.get(key) != new.get(key)})
        differs = bool(owners) or (layer == metal and bool(moved))
        rows.append((layer, differs, len(owners), "nets", owners[:EXAMPLES]))
    return rows


def first_metal(technology):
    return next(layer for layer in technology.order if technology.kinds[layer] == "ROUTING")


def report(rows, technology, moved):
    print(f"{'mask':<6}{'state':<9}{'changed':<13}examples")
    for mask, differs, count, noun, examples in rows:
        examples = ", ".join(examples) + (", ..." if count > len(examples) else "")
        if mask == first_metal(technology) and moved:
            examples = "cells moved" + (f"; {examples}" if examples else "")
        print(f"{mask:<6}{'differs' if differs else 'same':<9}{count:>6} {noun:<6}{examples}".rstrip())
    differing = [row[0] for row in rows if row[1]]
    print("differing masks: " + (" ".join(differing) if differing else "none"))
    return differing


# ================================================================ main

def main():
    parser = argparse.ArgumentParser(description="Masks that differ between two routed DEFs.")
    parser.add_argument("before", help="routed DEF before the change")
    parser.add_argument("after", help="routed DEF after the change")
    parser.add_argument("--lef", nargs="+", default=[str(TECH_LEF)],
                        help="technology LEF with the layers and vias (default: the kit's)")
    parser.add_argument("--expect-only", metavar="MASKS",
                        help="comma-separated masks allowed to differ, e.g. M2,M3,V2; exit 2 otherwise")
    arguments = parser.parse_args()

    try:
        technology = Technology(arguments.lef)
        allowed = None
        if arguments.expect_only is not None:
            allowed = {name.strip() for name in arguments.expect_only.split(",") if name.strip()}
            unknown = allowed - set(technology.order) - {BASE}
            if unknown:
                raise Unreadable(f"--expect-only names unknown masks: {' '.join(sorted(unknown))}")

        # Both files at once, one process each
        with ProcessPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(Layout, path, technology) for path in (arguments.before, arguments.after)]
            before, after = (job.result() for job in jobs)
        rows = compare(before, after, technology)
    except Unreadable as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    differing = report(rows, technology, rows[0][1])
    if allowed is not None:
        unexpected = [mask for mask in differing if mask not in allowed]
        if unexpected:
            print(f"unexpected masks differ: {' '.join(unexpected)}", file=sys.stderr)
            return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

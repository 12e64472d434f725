#!/usr/bin/env python3
# ===========================================================================
# pin_order_check.py: signal pins of a DEF in the released edge order
# ===========================================================================

import argparse
import re
import sys
from bisect import bisect_left

EDGES = ("west", "east", "north", "south")
EDGE_REACH_UM = 1.0         # a pin further inside the die is on no edge
SHOWN = 8
KEYS = (("pin_order_edges", "pins_off_edge"),
        ("pin_order_sequence", "pins_out_of_order"),
        ("pin_order_pins", "pins_unmatched"))


class Unreadable(Exception):
    pass


# ================================================================ table

def read_table(path):
    """name: (edge, place, layer), from the rows of scripts/pin_order.py."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    table = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        try:
            edge, place, name, layer, along = words
            place, along = int(place), float(along)
        except ValueError:
            raise Unreadable(f"{path}:{number}: not a row 'edge place name layer along': {line.strip()}")
        if edge not in EDGES:
            raise Unreadable(f"{path}:{number}: no edge {edge}")
        if name in table:
            raise Unreadable(f"{path}:{number}: {name} is listed twice")
        table[name] = (edge, place, layer)
    if not table:
        raise Unreadable(f"{path}: no pin rows")

    # Places run 0, 1, 2 ... on each edge
    for edge in EDGES:
        places = sorted(place for side, place, _ in table.values() if side == edge)
        if places != list(range(len(places))):
            raise Unreadable(f"{path}: the places on the {edge} edge are not 0 to {len(places) - 1}")
    return table


# ================================================================ layout

def read_def(path):
    """The die box, and name: (edge or None, distance along the edge, layer) of each signal pin."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if not section:
        raise Unreadable(f"{path}: no PINS section")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    reach = EDGE_REACH_UM * int(units.group(1))

    tokens = section.group(2).replace(";", " ; ").split()
    entries, at = [], 0
    while at < len(tokens):
        if tokens[at] != "-":
            raise Unreadable(f"{path}: unexpected '{tokens[at]}' in the PINS section")
        try:
            end = tokens.index(";", at)
        except ValueError:
            raise Unreadable(f"{path}: the last pin entry has no ';'")
        entries.append(tokens[at + 1:end])
        at = end + 1
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS declares {section.group(1)} pins, the section holds {len(entries)}")

    pins = {}
    for words in entries:
        if not words:
            raise Unreadable(f"{path}: a pin without a name")
        name = words[0]
        if name in pins:
            raise Unreadable(f"{path}: pin {name} is defined twice")
        if "SPECIAL" in words or any(words[i] == "USE" and words[i + 1] in ("POWER", "GROUND")
                                     for i in range(len(words) - 1)):
            continue
        places = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        layers = [words[i + 1] for i, word in enumerate(words[:-1]) if word == "LAYER"]
        if len(places) > 1:
            raise Unreadable(f"{path}: pin {name} has {len(places)} ports")
        if not places:
            pins[name] = (None, 0, layers[0] if layers else "-")
            continue
        try:
            opening, x, y, closing = words[places[0] + 1:places[0] + 5]
            x, y = int(x), int(y)
        except ValueError:
            raise Unreadable(f"{path}: cannot read the place of pin {name}")
        if (opening, closing) != ("(", ")"):
            raise Unreadable(f"{path}: cannot read the place of pin {name}")
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(gaps, key=gaps.get)
        along = y if edge in ("west", "east") else x
        pins[name] = (edge if abs(gaps[edge]) <= reach else None, along, layers[0] if layers else "-")
    if not pins:
        raise Unreadable(f"{path}: no signal pin in the PINS section")
    return (x0, y0, x1, y1), int(units.group(1)), pins


# ================================================================ order

def out_of_order(sequence):
    """Fewest entries to move so that the sequence increases: its length less its longest increasing run."""
    tails, previous, ends = [], {}, []
    for index, value in enumerate(sequence):
        position = bisect_left(tails, value)
        if position == len(tails):
            tails.append(value)
            ends.append(index)
        else:
            tails[position] = value
            ends[position] = index
        previous[index] = ends[position - 1] if position else None
    kept, index = set(), ends[-1] if ends else None
    while index is not None:
        kept.add(index)
        index = previous[index]
    return [index for index in range(len(sequence)) if index not in kept]


def judge(table, pins):
    faults = {key: [] for key, _ in KEYS}
    shared = sorted(set(table) & set(pins))
    for name in sorted(set(table) - set(pins)):
        faults["pin_order_pins"].append(f"{name} ({table[name][0]}) is not in the DEF")
    for name in sorted(set(pins) - set(table)):
        faults["pin_order_pins"].append(f"{name} is in the DEF but not in the table")
    for name in shared:
        edge = pins[name][0]
        if edge != table[name][0]:
            where = f"on the {edge} edge" if edge else "on no edge"
            faults["pin_order_edges"].append(f"{name} {where}, not {table[name][0]}")

    # Order of the pins that both put on the same edge
    for edge in EDGES:
        row = sorted((pins[name][1], name) for name in shared if pins[name][0] == edge == table[name][0])
        names = [name for _, name in row]
        for index in out_of_order([table[name][1] for name in names]):
            before = names[index - 1] if index else "the start"
            faults["pin_order_sequence"].append(f"{names[index]} (place {table[names[index]][1]}) follows {before} "
                                                f"on the {edge} edge")
    return faults


# ================================================================ main

def main():
    parser = argparse.ArgumentParser(description="Check the signal pins of a DEF against the released pin order.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("order_file", metavar="ORDER_FILE", help="table written by scripts/pin_order.py")
    arguments = parser.parse_args()

    try:
        table = read_table(arguments.order_file)
        die, units, pins = read_def(arguments.def_file)
    except Unreadable as error:
        print(f"pin order: cannot judge: {error}")
        for key, figure in KEYS:
            print(f"RESULT {key} {figure}=unknown 0 FAIL")
        return 2

    print(f"{arguments.def_file}")
    print(f"  die {(die[2] - die[0]) / units:g} x {(die[3] - die[1]) / units:g} um, table {arguments.order_file}")
    print(f"  {'edge':<8} {'table':>6} {'DEF':>6}")
    for edge in EDGES + (None,):
        print(f"  {edge or 'none':<8} {sum(1 for side, _, _ in table.values() if side == edge):>6} "
              f"{sum(1 for side, _, _ in pins.values() if side == edge):>6}")
    print(f"  {'signal':<8} {len(table):>6} {len(pins):>6}")
    layers = sorted(name for name in set(table) & set(pins) if table[name][2] != pins[name][2])
    if layers:
        print(f"  not judged: {len(layers)} pins on another layer than the table's ({', '.join(layers[:3])})")

    faults = judge(table, pins)
    status = 0
    for key, figure in KEYS:
        for line in faults[key][:SHOWN]:
            print(f"  {line}")
        if len(faults[key]) > SHOWN:
            print(f"  ... {len(faults[key]) - SHOWN} more")
        verdict = "FAIL" if faults[key] else "PASS"
        status = status or int(bool(faults[key]))
        print(f"RESULT {key} {figure}={len(faults[key])} 0 {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# abstract_m9.py: M9 obstruction dropped from the block abstract
# ===========================================================================
"""The block's M9 holds only its supply straps, which are its supply pins
and which the top's straps cover. The bloated abstract also blocks all of
M9, which would short every top strap, so that obstruction is taken out,
once the layout shows no other M9 metal."""

import argparse
import re
import sys
from pathlib import Path

LAYER = "M9"
SUPPLY = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def signal_metal(def_text):
    """Names of the nets of the NETS section that have wiring on the layer."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", def_text, re.M | re.S)
    if not section:
        raise Unreadable("the DEF has no NETS section")
    found = []
    for net in section.group(1).split(";"):
        words = net.split()
        if len(words) > 1 and words[0] == "-" and re.search(rf"\b{LAYER}\b", net):
            found.append(words[1])
    return found


def supply_straps(lef_text, net):
    pin = re.search(rf"^\s*PIN\s+{net}\b(.*?)^\s*END\s+{net}\b", lef_text, re.M | re.S)
    if not pin:
        raise Unreadable(f"the abstract has no pin {net}")
    straps = 0
    layer = None
    for line in pin.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == LAYER:
            straps += 1
    return straps


def drop_obstruction(lef_text):
    obstruction = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", lef_text, re.M | re.S)
    if not obstruction:
        raise Unreadable("the abstract has no obstruction")
    kept = []
    layer = None
    dropped = 0
    for line in obstruction.group(2).splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer == LAYER:
                continue
        elif words[:1] == ["RECT"] and layer == LAYER:
            dropped += 1
            continue
        kept.append(line)
    if dropped == 0:
        raise Unreadable(f"the abstract has no {LAYER} obstruction")
    return lef_text[:obstruction.start(2)] + "".join(kept) + lef_text[obstruction.end(2):], dropped


def main():
    parser = argparse.ArgumentParser(description="Drop the M9 obstruction of a block abstract.")
    parser.add_argument("abstract")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        lef_text = Path(arguments.abstract).read_text()
        others = signal_metal(Path(arguments.def_file).read_text())
        if others:
            raise Unreadable(f"{len(others)} signal nets have {LAYER} wiring, {others[0]} first")
        straps = {net: supply_straps(lef_text, net) for net in SUPPLY}
        for net, count in straps.items():
            if count == 0:
                raise Unreadable(f"pin {net} has no {LAYER} strap")
        text, dropped = drop_obstruction(lef_text)
        Path(arguments.output).write_text(text)
    except (OSError, Unreadable) as error:
        print(f"abstract_m9: {error}")
        return 1
    print(f"abstract_m9: {dropped} {LAYER} obstruction dropped, straps "
          + ", ".join(f"{net} {count}" for net, count in straps.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

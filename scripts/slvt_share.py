#!/usr/bin/env python3
# ===========================================================================
# slvt_share.py: share of SLVT cells in a netlist or DEF
# ===========================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def masters_of_def(text):
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M)


def masters_of_netlist(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        found = re.match(r"\s*(?:endmodule\s+)?([A-Za-z_]\w*)\s+(\\\S+|[\w$\[\].]+)\s*\(", statement)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            masters.append(found.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells of a netlist or DEF.")
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of cells")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.design).read_text()
        is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
        masters = masters_of_def(text) if is_def else masters_of_netlist(text)
    except (OSError, ValueError) as error:
        print(f"slvt share: {arguments.design} cannot be read: {error}")
        print(f"RESULT slvt_share slvt_pct=unknown {arguments.limit:g} FAIL")
        return 1

    counts = Counter()
    for master in masters:
        found = KIT_CELL.match(master)
        if not found:
            counts["macro"] += 1
        elif PHYSICAL.match(found.group(1)):
            counts["physical"] += 1
        else:
            counts[found.group(2)] += 1
    cells = counts["L"] + counts["SL"] + counts["R"]
    if cells == 0:
        print(f"slvt share: no logic cell in {arguments.design}")
        print(f"RESULT slvt_share slvt_pct=unknown {arguments.limit:g} FAIL")
        return 1

    share = 100.0 * counts["SL"] / cells
    print(f"{arguments.design}")
    print(f"  logic cells   {cells:>8}")
    print(f"  SLVT          {counts['SL']:>8}")
    print(f"  LVT           {counts['L']:>8}")
    print(f"  RVT           {counts['R']:>8}")
    print(f"  not counted   {counts['physical']:>8}  fill, decap and tap cells")
    print(f"  not counted   {counts['macro']:>8}  macros")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"slvt share: {share:.2f}% of logic cells, limit {arguments.limit:g}%")
    print(f"RESULT slvt_share slvt_pct={share:.2f} {arguments.limit:g} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# utilization.py: placed core utilization of a DEF
# ===========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# The base floorplan starts at 50%. Above 70% the project no longer expects
# the router to close on this floor, so that is the bound judged here.
ROUTABLE_PCT = 70.0
FLOORPLAN_PCT = 50.0
FILL = re.compile(r"^(FILLER|DECAP)")
LEF_FOLDER = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


class Unreadable(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)),
                               kind.group(1) if kind else "CORE")
    if not sizes:
        raise Unreadable("the LEF files hold no macro sizes")
    return sizes


def figures(def_path, sizes):
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {def_path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    body = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not body:
        raise Unreadable("no UNITS or COMPONENTS section")
    scale = float(units.group(1))

    # Core: the box around every row
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?",
            text, re.M):
        if site not in sizes:
            raise Unreadable(f"site {site} of the rows is in no LEF")
        width, height = sizes[site][0] * scale, sizes[site][1] * scale
        x, y = int(x), int(y)
        x_end = x + (int(count_x) - 1) * int(step_x or 0) + width
        y_end = y + (int(count_y) - 1) * int(step_y or 0) + height
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high, y_high = max(x_high, x_end), max(y_high, y_end)
    if x_low == float("inf"):
        raise Unreadable("no ROW")
    core = (x_high - x_low) * (y_high - y_low) / scale / scale

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    unplaced = 0
    for master, status in re.findall(r"^\s*-\s+\S+\s+(\S+)([^;]*);", body.group(2), re.M):
        if master not in sizes:
            raise Unreadable(f"master {master} is in no LEF")
        width, height, kind = sizes[master]
        if FILL.match(master):
            group = "fill"
        elif kind == "BLOCK":
            group = "macros"
        elif master.startswith("TAPCELL"):
            group = "taps"
        else:
            group = "cells"
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)", status):
            unplaced += 1
        areas[group] += width * height
        counts[group] += 1
    return core, areas, counts, unplaced


def main():
    parser = argparse.ArgumentParser(description="Utilization of the placed core of a DEF.")
    parser.add_argument("defs", nargs="+", help="placed or routed DEF files")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the kit's)")
    parser.add_argument("--key", default="utilization", help="key of the result lines")
    parser.add_argument("--floorplan-pct", type=float, default=FLOORPLAN_PCT,
                        help=f"utilization that the floorplan starts at, for the report (default {FLOORPLAN_PCT:g})")
    arguments = parser.parse_args()
    if not 0 < arguments.floorplan_pct <= 100:
        parser.error(f"--floorplan-pct {arguments.floorplan_pct:g} is not a percentage")
    lefs = arguments.lef or sorted(str(path) for path in LEF_FOLDER.glob("*.lef"))

    failed = 0
    for def_path in arguments.defs:
        key = f"{arguments.key}_{Path(def_path).stem}"
        try:
            sizes = lef_sizes(lefs)
            core, areas, counts, unplaced = figures(def_path, sizes)
            if unplaced:
                raise Unreadable(f"{unplaced} components are not placed")
        except Unreadable as error:
            print(f"{def_path}: {error}")
            print(f"RESULT {key} utilization_pct=unknown {ROUTABLE_PCT:g} FAIL")
            failed += 1
            continue
        used = areas["cells"] + areas["taps"] + areas["macros"]
        share = 100.0 * used / core
        print(f"{def_path}")
        print(f"  core              {core:>12.1f} um2")
        for group in ("cells", "taps", "macros", "fill"):
            note = "  not counted" if group == "fill" else ""
            print(f"  {group:<8} {counts[group]:>8}  {areas[group]:>12.1f} um2{note}")
        verdict = "PASS" if share <= ROUTABLE_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"utilization: {share:.2f}% of the core (cells, taps and macros), "
              f"routability bound {ROUTABLE_PCT:g}%, floorplan start {arguments.floorplan_pct:g}%")
        print(f"RESULT {key} utilization_pct={share:.2f} {ROUTABLE_PCT:g} {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

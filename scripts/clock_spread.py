#!/usr/bin/env python3
# ===========================================================================
# clock_spread.py: clock insertion and spread from the clock report
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CLOCKS = ("clk", "axil_clk")
CORNERS = ("slow", "typical", "fast")
MACROS = 16
JUDGED_CORNER = "slow"

# The tree builder aims at 5% of the clk period (52 ps at 960 MHz) between
# registers joined by a path. Sinks of one clock are judged over all of
# them, macros included, with a little room above that aim.
LIMIT_PS = 60.0


class Incomplete(Exception):
    pass


def section(text, title):
    start = text.find(title)
    if start < 0:
        raise Incomplete(f"no section '{title}'")
    return text[start + len(title):]


def read_report(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Incomplete(f"cannot read {path}: {error}")

    trees = {}
    for clock, corner, sinks, low, mean, high in re.findall(
            r"^(\w+)\s+(\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+\S+\s*$",
            section(text, "Clock trees, arrival at register clock pins"), re.M):
        trees.setdefault((clock, corner), (int(sinks), float(low), float(mean), float(high)))

    macros = {}
    block = section(text, "Macro clock pins").split("Mean arrival")[0]
    for corner, count, low, mean, high in re.findall(
            r"^(\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", block, re.M):
        macros[corner] = (int(count), float(low), float(mean), float(high))

    offsets = {}
    block = section(text, "Mean arrival of clk less that of axil_clk").split("Port registers")[0]
    for corner, value in re.findall(r"^(\w+)\s+(-?[\d.]+)\s*$", block, re.M):
        offsets[corner] = float(value)

    joined = re.findall(r"^(\w+), (setup|hold)\s*$|^Clock (\w+)\s*$|^\s*(-?[\d.]+) (setup|hold) skew",
                        text, re.M)

    missing = [f"{clock} at {corner}" for clock in CLOCKS for corner in CORNERS
               if (clock, corner) not in trees or trees[(clock, corner)][0] == 0]
    missing += [f"macros at {corner}" for corner in CORNERS
                if corner not in macros or macros[corner][0] != MACROS]
    missing += [f"clock offset at {corner}" for corner in CORNERS if corner not in offsets]
    if missing:
        raise Incomplete("missing or short: " + ", ".join(missing))
    return trees, macros, offsets, joined


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, spread and crossing skew.")
    parser.add_argument("report", nargs="?", default=str(ROOT / "build/flow/reports/final_clocks.txt"))
    arguments = parser.parse_args()

    try:
        trees, macros, offsets, joined = read_report(arguments.report)
    except Incomplete as error:
        print(f"clock spread: {arguments.report}: {error}")
        print(f"RESULT clock_spread worst_slow_ps=unknown {LIMIT_PS:g} FAIL")
        return 1

    # ---------------------------------------------------------- per clock
    print(f"{'clock':<9} {'corner':<8} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7}  (ps)")
    spans = {}
    for clock in CLOCKS:
        for corner in CORNERS:
            sinks, low, mean, high = trees[(clock, corner)]
            if clock == "clk":
                count, macro_low, _, macro_high = macros[corner]
                sinks += count
                low, high = min(low, macro_low), max(high, macro_high)
            spans[(clock, corner)] = (low, high)
            print(f"{clock:<9} {corner:<8} {sinks:>6} {low:>7.1f} {mean:>7.1f} {high:>7.1f} {high - low:>7.1f}")
    print("clk counts its registers and the clock pins of its 16 macros.")

    # ---------------------------------------------------------- crossing
    # The register file and the shadows exchange data on one clk period,
    # so every pair of a clk sink and an axil_clk sink counts.
    print()
    print(f"{'corner':<8} {'mean offset':>11} {'worst pair':>10}  (clk against axil_clk, ps)")
    crossing = {}
    for corner in CORNERS:
        clk_low, clk_high = spans[("clk", corner)]
        axil_low, axil_high = spans[("axil_clk", corner)]
        crossing[corner] = max(clk_high - axil_low, axil_high - clk_low)
        print(f"{corner:<8} {offsets[corner]:>11.1f} {crossing[corner]:>10.1f}")

    if joined:
        print()
        print("Worst skew between registers joined by a path, from the report (clock gates included):")
        context = current = ""
        for corner, side, clock, value, kind in joined:
            if corner:
                context = f"{corner} {side}"
            elif clock:
                current = clock
            else:
                print(f"  {context:<12} {current:<9} {float(value):>7.1f}")

    # ---------------------------------------------------------- verdict
    judged = {f"{clock} spread": spans[(clock, JUDGED_CORNER)][1] - spans[(clock, JUDGED_CORNER)][0]
              for clock in CLOCKS}
    judged["clk against axil_clk"] = crossing[JUDGED_CORNER]
    worst = max(judged, key=judged.get)
    print()
    for name, value in judged.items():
        print(f"{JUDGED_CORNER} corner, {name:<21} {value:>6.1f} ps, limit {LIMIT_PS:g} ps  "
              f"{'PASS' if value <= LIMIT_PS else 'FAIL'}")
    verdict = "PASS" if judged[worst] <= LIMIT_PS else "FAIL"
    print(f"RESULT clock_spread worst_slow_ps={judged[worst]:.1f} {LIMIT_PS:g} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# ir_map.py: static drop in the logic band and elsewhere
# ===========================================================================
# Reads the voltage map that the sign-off's IR check writes for a net
# (one row a cell supply pin) and splits the drop between the logic band
# and the rows beside the macros, where the rails are short pieces.

import argparse
import csv
import sys


def read_map(path, supply):
    drops = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                              abs(supply - float(row["Voltage"]))))
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit(f"{path}: {error}")
    if not drops:
        raise SystemExit(f"{path}: no pins")
    return drops


def summary(name, drops, supply):
    drops = sorted(drops, key=lambda row: -row[3])
    values = [row[3] for row in drops]
    worst = drops[0]
    print(f"{name:<10} {len(values):>8} {1000 * values[0]:>8.2f} {100 * values[0] / supply:>7.2f} "
          f"{1000 * values[len(values) // 1000]:>8.2f} {1000 * values[len(values) // 100]:>8.2f} "
          f"{1000 * sum(values) / len(values):>7.3f}   {worst[0]} at ({worst[1]:.2f}, {worst[2]:.2f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--band", type=float, nargs=2, required=True, metavar=("Y_LOW", "Y_HIGH"))
    args = parser.parse_args()

    reference = 0.0 if args.ground else args.supply
    drops = read_map(args.voltage_csv, reference)
    low, high = args.band
    band = [row for row in drops if low <= row[2] <= high]
    beside = [row for row in drops if not low <= row[2] <= high]

    print(f"{args.voltage_csv}, band from y {low:g} to {high:g} um")
    print(f"{'rows':<10} {'pins':>8} {'worst mV':>8} {'% VDD':>7} {'0.1% mV':>8} {'1% mV':>8} {'mean mV':>7}   worst pin")
    summary("all", drops, args.supply)
    if band:
        summary("band", band, args.supply)
    if beside:
        summary("beside", beside, args.supply)
    return 0


if __name__ == "__main__":
    sys.exit(main())

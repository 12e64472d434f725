#!/usr/bin/env python3
# ===========================================================================
# ir_sum.py: the top's drop at the passes' supply pins, and the sum
# ===========================================================================
"""Reads the voltages that the top's sign-off run solved (its ir folder)
at each pass's supply pins, and the pass's own drop from its sign-off
report. The top's drop at every pass pin must stay within TOP_SHARE_PCT,
and with the pass's own within TOTAL_PCT."""

import argparse
import csv
import json
import sys
from pathlib import Path

SUPPLY_V = 0.63
TOP_SHARE_PCT = 0.25
TOTAL_PCT = 2.5
BLOCK_PREFIX = "g_pass"


class Unreadable(Exception):
    pass


def pass_drops(path, net):
    """Worst drop in volts at the passes' pins of one net, and the pins read."""
    worst = None
    pins = 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"].replace("\\", "")
            if not name.startswith(BLOCK_PREFIX):
                continue
            voltage = float(row["Voltage"])
            drop = SUPPLY_V - voltage if net == "VDD" else voltage
            worst = drop if worst is None else max(worst, drop)
            pins += 1
    if not pins:
        raise Unreadable(f"{path} holds no pin of a pass")
    return worst, pins


def main():
    parser = argparse.ArgumentParser(description="IR drop of the derivative's levels added up.")
    parser.add_argument("top_ir", help="the ir folder of the top's sign-off run")
    parser.add_argument("pass_report", help="report.json of the pass's sign-off run")
    arguments = parser.parse_args()

    try:
        report = json.loads(Path(arguments.pass_report).read_text())
        if report.get("verdict") not in ("SIGNOFF PASS", "PASS"):
            print(f"ir sum: the pass's run says {report.get('verdict')}")
        block_pct = float(report["figures"]["ir_drop_pct"])
        drops = {net: pass_drops(Path(arguments.top_ir) / f"{net}.voltage.csv", net) for net in ("VDD", "VSS")}
    except (OSError, ValueError, KeyError, TypeError, Unreadable) as error:
        print(f"ir sum: {error!r}")
        print(f"RESULT ir_top_at_passes drop_pct=unknown {TOP_SHARE_PCT:g} FAIL")
        print(f"RESULT ir_sum drop_pct=unknown {TOTAL_PCT:g} FAIL")
        return 1

    worst_pct = 0.0
    for net, (drop, pins) in drops.items():
        percent = 100.0 * drop / SUPPLY_V
        worst_pct = max(worst_pct, percent)
        print(f"{net}: {pins} pass pins, worst drop {1000.0 * drop:.3f} mV, {percent:.3f}% of {SUPPLY_V} V")
    total = block_pct + worst_pct
    print(f"pass's own drop {block_pct:.3f}%, top's at the pass pins {worst_pct:.3f}%, sum {total:.3f}%")
    top_verdict = "PASS" if worst_pct <= TOP_SHARE_PCT else "FAIL"
    total_verdict = "PASS" if total <= TOTAL_PCT else "FAIL"
    print(f"RESULT ir_top_at_passes drop_pct={worst_pct:.3f} {TOP_SHARE_PCT:g} {top_verdict}")
    print(f"RESULT ir_sum drop_pct={total:.3f} {TOTAL_PCT:g} {total_verdict}")
    return 0 if top_verdict == total_verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

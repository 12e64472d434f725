#!/usr/bin/env python3
# ===========================================================================
# sdc_read_check.py: hand-off SDC read alone, slack against the flow
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "sdc_read.tcl"
NAME = re.compile(r"^rmsc_(?P<mode>[a-z]+)_(?P<corner>[a-z]+)\.sdc$")

# The hand-off SDC rounds each port delay to 0.001 ps. The reference
# register of the project's constraints is the one nearest each clock's
# mean arrival in the session that reads them. Chosen in a three-corner
# session, or by the router's timer, it moved the slack by up to 1.22 ps;
# the hand-off SDC is now written in a session like the one here.
TOLERANCE_PS = 1.0
TIME_LIMIT_S = 1800
MESSAGE = re.compile(r"^\s*(\[?(warning|error)\b|.*invalid command)", re.I)


def flow_slack(report, corner):
    """(setup, hold) worst slack of one corner in the flow's corner report, or None."""
    text = Path(report).read_text()
    if not re.search(r"^corner\s+setup_wns_ps\s+setup_tns_ps\s+hold_wns_ps", text, re.M):
        raise ValueError(f"{report} has no corner table")
    found = re.search(rf"^{corner}\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", text, re.M)
    return (float(found.group(1)), float(found.group(3))) if found else None


def read_session(sdc, libraries, netlist, spef, top, sta, period=None):
    env = {"READ_LIBS": " ".join(libraries), "READ_NETLIST": str(netlist), "READ_SPEF": str(spef or ""),
           "READ_SDC": str(sdc), "READ_TOP": top}
    if period:
        env["RMSC_CLK_PERIOD_PS"] = str(period)
    command = [sta, "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        run = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True,
                             timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, [f"the timing session did not finish: {error}"]
    output = run.stdout + run.stderr
    part, messages, slack = None, [], None
    for line in output.splitlines():
        if line.startswith("== "):
            part = line[3:].strip()
            continue
        if part in ("constraints", "setup") and MESSAGE.match(line):
            messages.append(line.strip())
        elif part in ("constraints", "setup") and messages and line.startswith("  "):
            messages.append(line.strip())
        found = re.match(r"^worst_slack\s+(\S+)\s+(\S+)", line)
        if found:
            slack = (float(found.group(1)), float(found.group(2)))
    if part != "timing" or slack is None:
        messages.append(f"the session ended early (exit {run.returncode}): {output.strip().splitlines()[-1:]}")
    return slack, messages


def spare_clocks(messages, prefix):
    """Messages without an unclocked-pin warning whose pins are all spare flop clocks."""
    if not prefix:
        return messages, 0
    kept = []
    count = 0
    index = 0
    while index < len(messages):
        found = re.match(r"Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.", messages[index])
        if found:
            total = int(found.group(1))
            pins = messages[index + 1:index + 1 + total]
            if len(pins) == total and all(pin.startswith(prefix) and pin.endswith("/CLK") for pin in pins):
                count += total
                index += 1 + total
                continue
        kept.append(messages[index])
        index += 1
    return kept, count


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off SDC alone and compare its slack with the flow.")
    parser.add_argument("sdc", nargs="+", help="rmsc_<mode>_<corner>.sdc files")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--top", default="rmsc")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"),
                        help="the Liberty files of a corner, separated by spaces")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"),
                        help="folder of the project's rmsc_<mode>.sdc, which give the slack to match")
    parser.add_argument("--period-ps", help="clk period with which the project's constraints are read")
    parser.add_argument("--reports", help="the flow's reports folder, whose slack is printed beside")
    parser.add_argument("--work", required=True, help="folder for the sessions' own files")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--spares", default="",
                        help="name prefix of spare flops, whose tied-off clock pins may be the only unclocked ones")
    arguments = parser.parse_args()

    libraries = {corner: files.split() for corner, files in arguments.liberty}
    cases, status = [], 0
    for sdc in arguments.sdc:
        name = NAME.match(Path(sdc).name)
        if not name or name["corner"] not in libraries:
            print(f"{sdc}: no corner with Liberty files in its name")
            print(f"RESULT sdc_read_{Path(sdc).stem} messages=unknown 0 FAIL")
            status = 1
            continue
        cases.append((sdc, name["mode"], name["corner"]))

    # The project's constraints as the flow reads them after the clock tree
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    originals = {}
    for mode in sorted({case[1] for case in cases}):
        originals[mode] = work / f"project_{mode}.sdc"
        originals[mode].write_text(f"set ::clock_tree_built 1\n"
                                   f"source {Path(arguments.constraints).resolve() / f'rmsc_{mode}.sdc'}\n"
                                   f"set_propagated_clock [all_clocks]\n")

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        runs = list(pool.map(lambda case: read_session(case[0], libraries[case[2]], arguments.netlist,
                                                       arguments.spef, arguments.top, arguments.sta), cases))
        references = list(pool.map(lambda case: read_session(originals[case[1]], libraries[case[2]], arguments.netlist,
                                                             arguments.spef, arguments.top, arguments.sta,
                                                             arguments.period_ps), cases))

    for (sdc, mode, corner), (slack, messages), (reference, _) in zip(cases, runs, references):
        key = f"{mode}_{corner}"
        print(f"{sdc}")
        messages, spare_pins = spare_clocks(messages, arguments.spares)
        if spare_pins:
            print(f"  {spare_pins} unclocked register pins, every one the tied-off clock of a spare flop")
        for message in messages[:20]:
            print(f"  {message}")
        verdict = "PASS" if not messages else "FAIL"
        print(f"RESULT sdc_read_{key} messages={len(messages)} 0 {verdict}")
        status |= bool(messages)

        if slack is None or reference is None:
            print(f"  no slack from the {'hand-off' if slack is None else 'project'} constraints")
            print(f"RESULT sdc_slack_{key} gap_ps=unknown {TOLERANCE_PS} FAIL")
            status = 1
            continue
        gap = max(abs(slack[0] - reference[0]), abs(slack[1] - reference[1]))
        print(f"  setup {slack[0]:.2f} ps against {reference[0]:.2f}, hold {slack[1]:.2f} ps against "
              f"{reference[1]:.2f} with rmsc_{mode}.sdc")
        if arguments.reports:
            try:
                flow = flow_slack(Path(arguments.reports) / f"final_{mode}_corners.txt", corner)
                if flow:
                    print(f"  the flow's report, all corners in one session: setup {flow[0]:.1f} ps, hold {flow[1]:.1f} ps")
            except (OSError, ValueError) as error:
                print(f"  the flow's report cannot be read: {error}")
        print(f"RESULT sdc_slack_{key} gap_ps={gap:.2f} {TOLERANCE_PS} {'PASS' if gap <= TOLERANCE_PS else 'FAIL'}")
        status |= gap > TOLERANCE_PS
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main())

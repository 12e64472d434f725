#!/usr/bin/env python3
# ===========================================================================
# reset_unknowns.py: four-state reset run on RTL and netlists
# ===========================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import SIM_CELLS, CheckError, write_cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
HARNESS = ROOT / "tests" / "own" / "reset_tb.sv"
SIMULATION_TIMEOUT_S = 1800


def rtl_files(replacements):
    """The RTL of design.json, with any file swapped for a copy of the same name."""
    try:
        design = json.loads((ROOT / "design.json").read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"design.json cannot be read: {error}")
    files = [ROOT / name for name in design["files"]]
    for replacement in replacements:
        replacement = Path(replacement).resolve()
        matches = [index for index, path in enumerate(files) if path.name == replacement.name]
        if not matches or not replacement.is_file():
            raise CheckError(f"{replacement} replaces no RTL file")
        files[matches[0]] = replacement
    return files


def run(design, folder, replacements):
    if design == "rtl":
        variable = "RTL_SIMULATOR"
        files = rtl_files(replacements) + [SIM_CELLS, HARNESS]
    else:
        variable = "NETLIST_SIMULATOR"
        if not Path(design).is_file():
            raise CheckError(f"{design} not found")
        files = [write_cell_models(folder), SIM_CELLS, Path(design).resolve(), HARNESS]
    command = os.environ.get(variable, "").strip()
    if not command:
        raise CheckError(f"{variable} is not set (the tools folder exports it)")

    file_list = folder / "reset.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    log = folder / "reset_sim.log"
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command) + ["-f", str(file_list), "--top", "reset_tb"],
                                    stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=SIMULATION_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"simulator did not finish: {error}")
    text = log.read_text(errors="replace")
    summary = re.search(r"^RESET_CHECKED outputs=(\d+) cycles=(\d+) unknown=(\d+)", text, re.M)
    if result.returncode != 0 or not summary:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"simulator exit {result.returncode} without a summary, see {log}\n{tail}")
    signals = re.findall(r"^RESET_UNKNOWN (\S+) clk_cycles_after_release=(\d+) unknown_cycles=(\d+)", text, re.M)
    return [int(value) for value in summary.groups()], signals, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("design", nargs="+", help="'rtl' or a netlist, each run on its own")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL file copy that stands in for the file of the same name")
    parser.add_argument("--out", default=str(ROOT / "build/own_checks/reset"))
    arguments = parser.parse_args()

    failed = 0
    for design in arguments.design:
        label = "rtl" if design == "rtl" else Path(design).stem
        key = f"reset_unknowns_{label}"
        folder = Path(arguments.out).resolve() / label
        folder.mkdir(parents=True, exist_ok=True)
        try:
            (outputs, cycles, unknown), signals, seconds = run(design, folder, arguments.replace)
        except CheckError as error:
            print(f"{label}: {error}")
            print(f"RESULT {key} unknown_samples=unknown 0 FAIL")
            failed += 1
            continue
        print(f"{label}: {outputs} control outputs over {cycles} clk cycles after release and "
              f"synchronizers, {unknown} unknown samples ({seconds:.0f} s)")
        for name, first, count in signals:
            print(f"  {name} unknown {count} cycles, first {first} clk cycles after release")
        verdict = "PASS" if unknown == 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"RESULT {key} unknown_samples={unknown} 0 {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# hierarchy_check.py: flat timing, pass views and budgets of the derivative
# ===========================================================================
"""Times the assembled derivative flat (flat_timing.tcl) and the top with
the pass's timing views (model_timing.tcl), in both modes at the slow and
fast corners, each session in sta of its own. Judges:

- flat setup and hold slack, which must not be negative;
- the views against flat timing on the paths through the passes' stream
  and scan pins, where the views may not be more optimistic than OPTIMISM_PS.
  The constraints count the top's port delays from the register nearest
  each clock's mean arrival, and flat timing takes the passes' registers
  into that mean too, which moved the reference by 11 ps. For this
  comparison a third session times the design flat with the reference
  registers that the session with the views took;
- the pass's port budgets against the flat arrivals: at its inputs the
  latest arrival after its registers' mean clock arrival at most the input
  budget and the earliest at least its minimum, and behind its outputs the
  time that the receiving level takes at most the output budget."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLAT_SCRIPT = ROOT / "p4" / "flat_timing.tcl"
MODEL_SCRIPT = ROOT / "p4" / "model_timing.tcl"
TIME_LIMIT_S = 3600

OPTIMISM_PS = 5.0
INPUT_LATE_PS = 200.0
INPUT_EARLY_PS = 0.0
OUTPUT_NEED_PS = 800.0

MODES = {"func": "constraints/rmsc_p4_func.sdc", "shift": "constraints/rmsc_p4_shift.sdc"}
CORNERS = ("slow", "fast")


class Unreadable(Exception):
    pass


def run_session(script, environment, out, log):
    env = dict(os.environ, **environment)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-exit", str(script)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{script.name} ran out of time, see {log}")
    if result.returncode != 0 or "== done" not in Path(log).read_text():
        raise Unreadable(f"{script.name} failed, see {log}")
    return read_figures(out)


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            raise Unreadable(f"unreadable line in {path}: {line}")
        figures[(words[0], words[1])] = float(words[2])
    if not figures:
        raise Unreadable(f"{path} holds no figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the four-pass derivative.")
    parser.add_argument("--top", required=True, help="folder of the top's layout")
    parser.add_argument("--pass-layout", required=True, help="folder of the pass's layout")
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True,
                        help="the kit's and the raw macros' views of a corner")
    parser.add_argument("--pass-macro", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                        help="the pass macro's view of a corner, for the flat run")
    parser.add_argument("--pass-view", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                        help="the pass's own timing view of a corner")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    libraries = {corner: files.split() for corner, files in arguments.liberty}
    pass_macros = dict(arguments.pass_macro)
    pass_views = dict(arguments.pass_view)
    top = Path(arguments.top)
    block = Path(arguments.pass_layout)

    # The flat sessions with the views' reference registers wait for the
    # sessions with the views, which name them.
    first, second = {}, {}
    for mode, sdc in MODES.items():
        for corner in CORNERS:
            common = {"TOP_NETLIST": str(top / "6_final.v"), "TOP_SPEF": str(top / "6_final.spef"),
                      "FLAT_SDC": sdc}
            flat = dict(common, FLAT_LIBS=" ".join(libraries[corner] + [pass_macros[corner]]),
                        PASS_NETLIST=str(block / "6_final.v"), PASS_SPEF=str(block / "6_final.spef"),
                        FLAT_OUT=str(work / f"flat_{mode}_{corner}.txt"))
            model = dict(common, FLAT_LIBS=" ".join(libraries[corner] + [pass_views[corner]]),
                         MODEL_OUT=str(work / f"model_{mode}_{corner}.txt"),
                         MODEL_REFERENCES=str(work / f"model_{mode}_{corner}.references"))
            same = dict(flat, FLAT_OUT=str(work / f"same_{mode}_{corner}.txt"),
                        FLAT_REFERENCES=model["MODEL_REFERENCES"])
            first[("flat", mode, corner)] = (FLAT_SCRIPT, flat, flat["FLAT_OUT"])
            first[("model", mode, corner)] = (MODEL_SCRIPT, model, model["MODEL_OUT"])
            second[("same", mode, corner)] = (FLAT_SCRIPT, same, same["FLAT_OUT"])

    results = {}
    failed = []
    for jobs in (first, second):
        runnable = {key: job for key, job in jobs.items()
                    if key[0] != "same" or ("model", key[1], key[2]) in results}
        for key in jobs.keys() - runnable.keys():
            failed.append(f"{'/'.join(key)}: its session with the views failed")
        with ThreadPoolExecutor(max_workers=max(1, len(runnable))) as pool:
            futures = {key: pool.submit(run_session, script, environment, out,
                                        work / f"{key[0]}_{key[1]}_{key[2]}.log")
                       for key, (script, environment, out) in runnable.items()}
            for key, future in futures.items():
                try:
                    results[key] = future.result()
                except (OSError, Unreadable) as error:
                    failed.append(f"{'/'.join(key)}: {error}")
    if failed:
        for line in failed:
            print(f"hierarchy check: {line}")
        print("RESULT flat_timing sessions_failed=%d 0 FAIL" % len(failed))
        return 1

    verdicts = []

    def result(key, figure, value, limit, passed):
        verdict = "PASS" if passed else "FAIL"
        verdicts.append(verdict)
        print(f"RESULT {key} {figure}={value:.1f} {limit:g} {verdict}")

    # ---------------------------------------------------------- flat slack
    print(f"{'mode':<6} {'corner':<6} {'flat setup':>11} {'flat hold':>10} {'view setup':>11} {'view hold':>10}")
    for mode in MODES:
        for corner in CORNERS:
            flat = results[("flat", mode, corner)]
            model = results[("model", mode, corner)]
            print(f"{mode:<6} {corner:<6} {flat[('setup', 'worst')]:>11.1f} {flat[('hold', 'worst')]:>10.1f} "
                  f"{model[('setup', 'worst')]:>11.1f} {model[('hold', 'worst')]:>10.1f}")
    for mode in MODES:
        for corner in CORNERS:
            flat = results[("flat", mode, corner)]
            for side in ("setup", "hold"):
                value = flat[(side, "worst")]
                result(f"flat_{side}_{mode}_{corner}", "worst_ps", value, 0, value >= 0)

    # ---------------------------------------------------------- views against flat
    # Flat timing here is the session with the views' reference registers;
    # the column 'own' gives flat timing with its own, for the record.
    print()
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'pins':<28} {'own':>9} {'flat':>9} {'view':>9} {'view-flat':>10}")
    for mode in MODES:
        for corner in CORNERS:
            own = results[("flat", mode, corner)]
            flat = results[("same", mode, corner)]
            model = results[("model", mode, corner)]
            worst = None
            for (side, name), value in sorted(model.items()):
                if name == "worst" or side not in ("setup", "hold"):
                    continue
                if (side, name) not in flat:
                    print(f"hierarchy check: {name} has no flat {side} figure")
                    result(f"pass_view_{mode}_{corner}", "optimism_ps", float("nan"), OPTIMISM_PS, False)
                    continue
                if value > 1e8 and flat[(side, name)] > 1e8:
                    continue
                gap = value - flat[(side, name)]
                print(f"{mode:<6} {corner:<6} {side:<6} {name:<28} {own.get((side, name), float('nan')):>9.1f} "
                      f"{flat[(side, name)]:>9.1f} {value:>9.1f} {gap:>10.1f}")
                worst = gap if worst is None else max(worst, gap)
            if worst is None:
                print(f"hierarchy check: no path through the passes' pins in {mode} at {corner}")
                result(f"pass_view_{mode}_{corner}", "optimism_ps", float("nan"), OPTIMISM_PS, False)
            else:
                result(f"pass_view_{mode}_{corner}", "optimism_ps", worst, OPTIMISM_PS, worst <= OPTIMISM_PS)

    # ---------------------------------------------------------- budgets
    print()
    for corner in CORNERS:
        flat = results[("flat", "func", corner)]
        late = [value for (kind, _), value in flat.items() if kind == "input_late"]
        early = [value for (kind, _), value in flat.items() if kind == "input_early"]
        need = [value for (kind, _), value in flat.items() if kind == "output_need"]
        if len(late) != 4 or len(early) != 4 or len(need) != 4:
            print(f"hierarchy check: the {corner} flat run lacks budget figures of some pass")
            result(f"pass_budgets_{corner}", "figures", 0, 12, False)
            continue
        for (kind, name), value in sorted(flat.items()):
            if kind in ("input_late", "input_early", "output_need"):
                print(f"func   {corner:<6} {kind:<12} {name:<18} {value:>9.1f}")
        result(f"pass_input_late_{corner}", "late_ps", max(late), INPUT_LATE_PS, max(late) <= INPUT_LATE_PS)
        result(f"pass_input_early_{corner}", "early_ps", min(early), INPUT_EARLY_PS, min(early) >= INPUT_EARLY_PS)
        result(f"pass_output_need_{corner}", "need_ps", max(need), OUTPUT_NEED_PS, max(need) <= OUTPUT_NEED_PS)

    # ---------------------------------------------------------- clock pins, not judged
    print()
    print("Crossings between the clocks and clock pin loads, not judged here")
    for mode in MODES:
        for corner in CORNERS:
            for (kind, name), value in sorted(results[("flat", mode, corner)].items()):
                if kind.startswith("crossing_") or kind == "pin_load":
                    unit = "fF" if kind == "pin_load" else "ps"
                    print(f"{mode:<6} {corner:<6} {kind:<15} {name:<18} {value:>9.2f} {unit}")

    return 0 if all(verdict == "PASS" for verdict in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())

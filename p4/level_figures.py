#!/usr/bin/env python3
# ===========================================================================
# level_figures.py: utilization, SLVT share and chains over both levels
# ===========================================================================
"""The top's DEF with each pass instance counted as the pass's own DEF:
cells per level, utilization of the top's core by the cells, taps and
macros of both levels, the SLVT share of all logic cells, and the 16
chains with the top's flops and the passes' own, each chain's length and
their spread."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import utilization  # noqa: E402

BLOCK = "rmsc_p4_pass"
PASSES = 4
CHAINS = 16
SLVT_LIMIT_PCT = 28.0
SPREAD_LIMIT_PCT = 2.0


class Unreadable(Exception):
    pass


def masters(def_path):
    text = Path(def_path).read_text()
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{def_path} has no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M)


def logic_cells(names):
    counts = {"logic": 0, "slvt": 0, "flops": 0}
    for name in names:
        found = re.match(r"^(\w+?)_ASAP7_75t_(L|SL|R)$", name)
        if not found or re.match(r"^(FILLER|DECAP|TAPCELL)", found.group(1)):
            continue
        counts["logic"] += 1
        counts["slvt"] += found.group(2) == "SL"
        counts["flops"] += found.group(1).startswith("SDF")
    return counts


def chain_lengths(path, columns):
    lengths = {}
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if not words:
            continue
        lengths[int(words[0])] = sum(int(words[column]) for column in columns)
    if sorted(lengths) != list(range(CHAINS)):
        raise Unreadable(f"{path} does not list chains 0 to {CHAINS - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Figures of the four-pass derivative over both levels.")
    parser.add_argument("top_def")
    parser.add_argument("pass_def")
    parser.add_argument("--pass-lef", required=True)
    parser.add_argument("--top-chains", required=True, help="the top's chain report")
    parser.add_argument("--pass-chains", required=True, help="the pass's chain report")
    parser.add_argument("--lef", nargs="*", help="the kit's and the macros' LEF files (default: the kit's)")
    arguments = parser.parse_args()

    lefs = arguments.lef or sorted(str(path) for path in utilization.LEF_FOLDER.glob("*.lef"))
    try:
        sizes = utilization.lef_sizes(lefs + [arguments.pass_lef])
        core, top_areas, _, top_unplaced = utilization.figures(arguments.top_def, sizes)
        _, pass_areas, _, pass_unplaced = utilization.figures(arguments.pass_def, sizes)
        top_masters = masters(arguments.top_def)
        pass_masters = masters(arguments.pass_def)
        if top_masters.count(BLOCK) != PASSES:
            raise Unreadable(f"the top places {top_masters.count(BLOCK)} passes, not {PASSES}")
        top_chains = chain_lengths(arguments.top_chains, (1, 2))
        pass_chains = chain_lengths(arguments.pass_chains, (2,))
    except (OSError, ValueError, IndexError, Unreadable, utilization.Unreadable) as error:
        print(f"level figures: {error}")
        for key, figure in (("levels_utilization", "utilization_pct"), ("levels_slvt_share", "slvt_pct"),
                            ("levels_scan_chains", "spread_pct")):
            print(f"RESULT {key} {figure}=unknown 0 FAIL")
        return 1

    verdicts = []

    def result(key, figure, value, limit, passed):
        verdict = "PASS" if passed else "FAIL"
        verdicts.append(verdict)
        print(f"RESULT {key} {figure}={value:.2f} {limit:g} {verdict}")

    # ---------------------------------------------------------- cells
    top = logic_cells(top_masters)
    block = logic_cells(pass_masters)
    print(f"{'level':<14} {'logic cells':>12} {'SLVT':>8} {'scan flops':>11}")
    print(f"{'rmsc_p4':<14} {top['logic']:>12} {top['slvt']:>8} {top['flops']:>11}")
    print(f"{'rmsc_p4_pass':<14} {block['logic']:>12} {block['slvt']:>8} {block['flops']:>11}  four times")
    cells = top["logic"] + PASSES * block["logic"]
    slvt = top["slvt"] + PASSES * block["slvt"]
    print(f"{'all levels':<14} {cells:>12} {slvt:>8} {top['flops'] + PASSES * block['flops']:>11}")
    print()

    # ---------------------------------------------------------- utilization
    pass_area = sizes[BLOCK][0] * sizes[BLOCK][1]
    used = (top_areas["cells"] + top_areas["taps"] + top_areas["macros"] - PASSES * pass_area
            + PASSES * (pass_areas["cells"] + pass_areas["taps"] + pass_areas["macros"]))
    share = 100.0 * used / core
    print(f"top core {core:.1f} um2, cells, taps and macros of both levels {used:.1f} um2")
    if top_unplaced or pass_unplaced:
        print(f"level figures: {top_unplaced + pass_unplaced} components are not placed")
    result("levels_utilization", "utilization_pct", share, utilization.ROUTABLE_PCT,
           share <= utilization.ROUTABLE_PCT and not (top_unplaced or pass_unplaced))
    result("levels_slvt_share", "slvt_pct", 100.0 * slvt / cells, SLVT_LIMIT_PCT,
           100.0 * slvt / cells <= SLVT_LIMIT_PCT)

    # ---------------------------------------------------------- chains
    lengths = {index: top_chains[index] + PASSES * pass_chains[index] for index in range(CHAINS)}
    print()
    print(f"{'chain':<6} {'top':>6} {'pass':>6} {'total':>7}")
    for index in range(CHAINS):
        print(f"{index:<6} {top_chains[index]:>6} {pass_chains[index]:>6} {lengths[index]:>7}")
    on_chains = sum(lengths.values())
    flops = top["flops"] + PASSES * block["flops"]
    spread = 100.0 * (max(lengths.values()) - min(lengths.values())) / max(lengths.values())
    print(f"{on_chains} of {flops} scan flops on the chains, longest {max(lengths.values())}, "
          f"shortest {min(lengths.values())}")
    result("levels_scan_chains", "spread_pct", spread, SPREAD_LIMIT_PCT,
           spread <= SPREAD_LIMIT_PCT and on_chains == flops)
    return 0 if all(verdict == "PASS" for verdict in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# m7_assembled.py: reserved M7 tracks free on the assembled derivative
# ===========================================================================
"""The top's DEF and the pass's DEF, put in place at every pass instance,
make the assembled layout. Each pass's reserved tracks must fall on the
top's, and no wire, patch or via of either level may lie on one."""

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import m7_free  # noqa: E402

BLOCK = "rmsc_p4_pass"
SHOWN = 20


def read_layout(path, lef):
    text = Path(path).read_text()
    scale = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = [int(value) for value in
           re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    half_width = round(m7_free.lef_layer_width(lef) * scale / 2)
    vias = {name: tuple(round(value * scale) for value in box) for name, box in m7_free.lef_vias(lef).items()}
    generated = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    vias.update(m7_free.def_vias(generated.group(1) if generated else ""))
    widths = {}
    rules = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for name, rule in re.findall(r"^\s*-\s+(\S+)(.*?)^\s*;", rules.group(1) if rules else "", re.M | re.S):
        found = re.search(rf"\+\s*LAYER\s+{m7_free.LAYER}\s+WIDTH\s+(\d+)", rule)
        if found:
            widths[name] = int(found.group(1)) // 2
    tracks = m7_free.reserved_tracks(text, die, half_width)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise m7_free.Unreadable(f"{path} has no NETS section")
    shapes = list(m7_free.net_shapes(nets.group(2), vias, half_width, widths))
    return text, scale, die, half_width, tracks, shapes


def main():
    parser = argparse.ArgumentParser(description="Reserved M7 tracks on the assembled four-pass layout.")
    parser.add_argument("top_def")
    parser.add_argument("pass_def")
    parser.add_argument("--tech-lef", default=str(m7_free.TECH_LEF))
    arguments = parser.parse_args()

    try:
        lef = Path(arguments.tech_lef).read_text()
        top_text, scale, die, half_width, tracks, shapes = read_layout(arguments.top_def, lef)
        _, block_scale, _, _, block_tracks, block_shapes = read_layout(arguments.pass_def, lef)
        if block_scale != scale:
            raise m7_free.Unreadable(f"the DEFs have {scale} and {block_scale} units a micron")
        places = re.findall(rf"^\s*-\s+(\S+)\s+{BLOCK}\b.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                            top_text, re.M)
        if len(places) != 4:
            raise m7_free.Unreadable(f"the top DEF places {len(places)} passes, not 4")
    except (OSError, AttributeError, KeyError, ValueError, IndexError, m7_free.Unreadable) as error:
        print(f"m7 assembled: cannot be read: {error!r}")
        print("RESULT m7_assembled shapes_on_reserved=unknown 0 FAIL")
        return 1

    reserved = set(tracks)
    misaligned = 0
    assembled = [("top", net, box) for net, box in shapes]
    for name, x, y, orientation in places:
        x, y = int(x), int(y)
        if orientation != "N":
            print(f"  {name} is placed {orientation}, not R0")
            misaligned += 1
            continue
        for track in block_tracks:
            if track + x not in reserved:
                misaligned += 1
        assembled += [(name, net, (x1 + x, y1 + y, x2 + x, y2 + y)) for net, (x1, y1, x2, y2) in block_shapes]

    faults = []
    for level, net, (x1, y1, x2, y2) in assembled:
        position = bisect.bisect_left(tracks, x1 - half_width)
        while position < len(tracks) and tracks[position] - half_width < x2:
            if tracks[position] + half_width > x1:
                faults.append((level, net, tracks[position]))
            position += 1

    print(f"{arguments.top_def} with {len(places)} passes of {arguments.pass_def}")
    print(f"  M7 tracks reserved over the die   {len(tracks):>8}")
    print(f"  reserved tracks of each pass      {len(block_tracks):>8}")
    print(f"  M7 shapes of nets                 {len(assembled):>8}  {len(shapes)} of the top, "
          f"{len(block_shapes)} in each pass")
    for level, net, track in faults[:SHOWN]:
        print(f"  {level} {net} on the track at x = {track / scale:g} um")
    print(f"m7 assembled: {misaligned} pass tracks off the top's grid, {len(faults)} shapes on reserved tracks")
    verdict = "PASS" if not misaligned else "FAIL"
    print(f"RESULT m7_assembled_grid pass_tracks_off_grid={misaligned} 0 {verdict}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"RESULT m7_assembled shapes_on_reserved={len(faults)} 0 {verdict}")
    return 0 if not misaligned and not faults else 1


if __name__ == "__main__":
    sys.exit(main())

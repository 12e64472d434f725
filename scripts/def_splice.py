#!/usr/bin/env python3
# ===========================================================================
# def_splice.py: routed nets of one DEF put into another
# ===========================================================================
"""Put the wiring of the listed nets into a layout.

    def_splice.py BASE.def ROUTED.def NETS.txt OUT.def

Each listed net's entry in the NETS section of BASE is replaced by its
entry in ROUTED, and vias that the new wiring uses but BASE does not
define are added to the VIAS section. Every listed net must be in both
layouts and routed in ROUTED.
"""

import re
import sys


class SpliceError(Exception):
    pass


def sections(lines, name):
    """Index of the header and END lines of a section."""
    start = end = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [name]:
            start = index
        elif start is not None and words[:2] == ["END", name]:
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section as (name, first line, last line + 1)."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.lstrip().startswith("- "):
            raise SpliceError(f"unread line in section: {line.strip()[:100]}")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"entry {name} has no end")
        found.append((name, first, index + 1))
        index += 1
    count = int(lines[start].split()[1])
    if count != len(found):
        raise SpliceError(f"{lines[start].strip()} holds {len(found)} entries")
    return found


def splice(base, routed, names):
    base_nets = sections(base, "NETS")
    routed_nets = sections(routed, "NETS")
    base_entries = entries(base, *base_nets)
    new = {name: routed[first:last] for name, first, last in entries(routed, *routed_nets)
           if name in names}
    matched = [name for name, first, last in base_entries if name in names]
    if not names:
        raise SpliceError("the net list is empty")
    for layout, found in (("base", set(matched)), ("routed", set(new))):
        missing = names - found
        if missing:
            raise SpliceError(f"the {layout} layout lacks {len(missing)} listed nets, e.g. {sorted(missing)[0]}")
    for name, text in new.items():
        if not any("ROUTED" in line for line in text):
            raise SpliceError(f"net {name} is not routed")

    # Vias that the new wiring names
    used = set()
    for text in new.values():
        for line in text:
            for word in re.findall(r"\)\s+(\S+)", line):
                used.add(word)
    base_vias = sections(base, "VIAS")
    routed_vias = sections(routed, "VIAS")
    known = {name for name, first, last in entries(base, *base_vias)}
    extra = [routed[first:last] for name, first, last in entries(routed, *routed_vias)
             if name in used and name not in known]

    out = []
    replaced = 0
    entry_at = {first: (name, last) for name, first, last in base_entries}
    index = 0
    while index < len(base):
        if index == base_vias[0] and extra:
            out.append(f"VIAS {len(known) + len(extra)} ;\n")
            index += 1
            continue
        if index == base_vias[1] and extra:
            for text in extra:
                out.extend(text)
        if index in entry_at:
            name, last = entry_at[index]
            if name in names:
                out.extend(new[name])
                replaced += 1
                index = last
                continue
        out.append(base[index])
        index += 1
    return out, replaced, len(extra)


def main():
    if len(sys.argv) != 5:
        print(__doc__, file=sys.stderr)
        return 1
    base_path, routed_path, list_path, out_path = sys.argv[1:]
    try:
        with open(base_path) as handle:
            base = handle.readlines()
        with open(routed_path) as handle:
            routed = handle.readlines()
        with open(list_path) as handle:
            names = {line.strip() for line in handle if line.strip()}
        if not base or base[-1].split()[:2] != ["END", "DESIGN"]:
            raise SpliceError(f"{base_path} does not end with END DESIGN")
        if not routed or routed[-1].split()[:2] != ["END", "DESIGN"]:
            raise SpliceError(f"{routed_path} does not end with END DESIGN")
        out, replaced, vias = splice(base, routed, names)
    except (SpliceError, OSError, ValueError, IndexError) as error:
        print(f"splice failed: {error}", file=sys.stderr)
        return 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"{replaced} nets spliced, {vias} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())

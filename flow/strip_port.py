#!/usr/bin/env python3
# ===========================================================================
# strip_port.py: netlist copy with an output port made a wire
# ===========================================================================

import re
import sys


def strip(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("strip_port: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"strip_port: no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"strip_port: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: strip_port.py PORT NETLIST COPY")
    port, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as copy:
        copy.write(strip(text, port))


if __name__ == "__main__":
    main()

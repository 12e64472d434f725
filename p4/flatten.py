#!/usr/bin/env python3
# ===========================================================================
# flatten.py: the top's netlist with every pass netlist put in place
# ===========================================================================
"""Writes one flat module of the top, in which each instance of the pass
is replaced by the pass netlist's cells, named under the instance's name
as the layout names them (g_pass[0].u_pass.NAME). The own simulations of
the derivative run on it."""

import argparse
import re
import sys
from pathlib import Path

BLOCK = "rmsc_p4_pass"
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()]*?)\s*\)")


class Unreadable(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return [part.strip() for part in text.split(";")]


def bits(expression, widths):
    """The single-bit nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in bits(part, widths)]
    name = plain(expression)
    if not expression.startswith("\\"):
        ranged = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", name)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{ranged.group(1)}[{index}]" for index in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_module(text, name):
    found = re.search(rf"^module\s+{name}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise Unreadable(f"no module {name}")
    ports = []
    widths = {}
    wires = []
    cells = []
    assigns = []
    for statement in statements("(" + found.group(1)):
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            declared = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for net in declared.group(4).split(","):
                net = plain(net)
                if declared.group(2) is not None:
                    widths[net] = (int(declared.group(2)), int(declared.group(3)))
                if declared.group(1) == "wire":
                    wires.append(net)
                else:
                    ports.append((declared.group(1), net))
        elif words[0] == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            assigns.append((plain(left), plain(right)))
        elif statement.startswith("("):
            continue
        else:
            cell = re.match(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
            if not cell:
                raise Unreadable(f"unreadable statement in {name}: {statement[:80]}")
            cells.append((cell.group(1), plain(cell.group(2)), PIN.findall(cell.group(3))))
    return ports, widths, wires, cells, assigns


def main():
    parser = argparse.ArgumentParser(description="Flatten the derivative's top and pass netlists.")
    parser.add_argument("top")
    parser.add_argument("block")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        top_text = Path(arguments.top).read_text()
        block_text = Path(arguments.block).read_text()
        top_name = re.search(r"^module\s+(\w+)", top_text, re.M).group(1)
        top_ports, top_widths, top_wires, top_cells, top_assigns = read_module(top_text, top_name)
        block_ports, block_widths, block_wires, block_cells, block_assigns = read_module(block_text, BLOCK)
    except (OSError, AttributeError, Unreadable) as error:
        print(f"flatten: {error}")
        return 1

    lines = [f"module {top_name} ({', '.join(escaped(net) for _, net in top_ports)});"]
    for direction, net in top_ports:
        width = top_widths.get(net)
        lines.append(f" {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{escaped(net)};")
    for net in top_wires:
        width = top_widths.get(net)
        lines.append(f" wire {f'[{width[0]}:{width[1]}] ' if width else ''}{escaped(net)};")

    placed = 0
    body = []
    for master, instance, pins in top_cells:
        if master != BLOCK:
            # An escaped name ends at white space, which the reader took off.
            joined = ", ".join(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})" for pin, net in pins)
            body.append(f" {master} {escaped(instance)} ({joined});")
            continue
        placed += 1
        outside = {}
        for pin, net in pins:
            inner = bits(pin, block_widths)
            outer = bits(net, top_widths)
            if len(inner) != len(outer):
                print(f"flatten: {instance}.{pin} joins {len(outer)} bits to {len(inner)}")
                return 1
            outside.update(zip(inner, outer))

        def rename(net, outside=outside, instance=instance):
            if net in outside:
                bit = re.fullmatch(r"(.+)\[(\d+)\]", outside[net])
                if bit and bit.group(1) in top_widths:
                    return f"{escaped(bit.group(1))}[{bit.group(2)}]"
                return escaped(outside[net])
            return escaped(f"{instance}.{net}")

        for net in block_wires:
            lines.append(f" wire {escaped(f'{instance}.{net}')};")
        for _, net in block_ports:
            for bit in bits(net, block_widths):
                if bit not in outside:
                    lines.append(f" wire {escaped(f'{instance}.{bit}')};")
        def connect(expression, rename=rename):
            # A bus or a concatenation is renamed bit by bit.
            if expression.strip().startswith("{") or re.fullmatch(r"[\w$]+\s*\[\d+:\d+\]", expression.strip()):
                return "{" + ", ".join(rename(bit) for bit in bits(expression, block_widths)) + "}"
            return rename(plain(expression))

        for cell_master, cell_name, cell_pins in block_cells:
            joined = ", ".join(f".{pin}({connect(net)})" for pin, net in cell_pins if net.strip())
            body.append(f" {cell_master} {escaped(f'{instance}.{cell_name}')} ({joined});")
        for left, right in block_assigns:
            body.append(f" assign {rename(left)} = {rename(right)};")
    for left, right in top_assigns:
        body.append(f" assign {escaped(left)} = {escaped(right)};")
    if placed != 4:
        print(f"flatten: the top holds {placed} passes, not 4")
        return 1
    Path(arguments.output).write_text("\n".join(lines + body + ["endmodule", ""]))
    print(f"flatten: {len(top_cells) - placed} top cells and {placed} passes of {len(block_cells)} cells "
          f"in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

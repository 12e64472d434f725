#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py: scan shift simulation through every chain
# ===========================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HARNESS = ROOT / "tests" / "own" / "scan_shift_tb.sv"
SIM_CELLS = ROOT / "tb" / "models" / "sim_cells.sv"
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"

CHAINS = 16
PREAMBLE = 64
SIMULATION_TIMEOUT_S = 1800
KIT_SUFFIX = "_ASAP7_75t_R"
NETLIST_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")

# Flop outputs get 10 ps in the run-time models, so that a capturing flop
# whose zero-delay clock path is a buffer deeper still sees the old value.
CLOCK_TO_Q = "0.01"


class CheckError(Exception):
    pass


# ================================================================ cell models

def module_texts(text):
    return re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S)


def write_cell_models(folder):
    """Kit models renamed for the netlist's LVT and SLVT cells, as one file."""
    sources = sorted(KIT_MODELS.glob("*_RVT_TT_*.v")) + [KIT_MODELS / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        raise CheckError(f"kit cell models not found under {KIT_MODELS}")
    if not SIM_CELLS.is_file():
        raise CheckError(f"{SIM_CELLS} not found")
    own = {name for name, _ in module_texts(SIM_CELLS.read_text())}

    parts = []
    for suffix in NETLIST_SUFFIXES:
        for source in sources:
            text = source.read_text()
            text = re.sub(r"^(\s*buf\s*)\((Q|QN),", rf"\1#{CLOCK_TO_Q} (\2,", text, flags=re.M)
            text = text.replace(KIT_SUFFIX, suffix)
            for name in own:
                text = re.sub(rf"^module\s+{name}\b.*?^endmodule\s*$", "", text, flags=re.M | re.S)
            parts.append(f"// from {source.name}\n{text}\n")
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "cell_models.v"
    models.write_text("".join(parts))
    return models


def pin_directions():
    """Output pins of every kit cell and model, by master name."""
    outputs = {}
    sources = sorted(KIT_MODELS.glob("*_RVT_TT_*.v"))
    for source in sources:
        for name, body in module_texts(source.read_text()):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(word.strip() for word in declaration.split(","))
            for suffix in NETLIST_SUFFIXES:
                outputs[name.replace(KIT_SUFFIX, suffix)] = pins
    for name, body in module_texts(SIM_CELLS.read_text()):
        outputs[name] = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", body))
    return outputs


# ================================================================ netlist

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances (master, pins) and assign aliases of a flat netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^)]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            aliases[plain(left)] = plain(right)
            continue
        found = re.match(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise CheckError(f"unreadable statement in {path}: {statement[:80]}")
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(found.group(3)) if net.strip()}
        instances[plain(found.group(2))] = (found.group(1), pins)
    if not instances:
        raise CheckError(f"{path} holds no instance")
    return instances, aliases


def read_chain_report(path):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for line in lines[1:]:
        words = line.split()
        if len(words) == 5 and words[0].isdigit() and words[2].isdigit():
            chains[int(words[0])] = {"domain": words[1], "flops": int(words[2]),
                                     "first": words[3], "last": words[4]}
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} does not list chains 0 to {CHAINS - 1}")
    return chains


# ================================================================ structure

def spare_flops(instances, prefix):
    """Scan flops named as spares, and those among them with an output in use."""
    loads = {}
    for name, (master, pins) in instances.items():
        for net in pins.values():
            loads[net] = loads.get(net, 0) + 1
    count = 0
    used = []
    for name, (master, pins) in instances.items():
        if "SI" not in pins or not name.startswith(prefix):
            continue
        count += 1
        if any(loads.get(pins[pin], 0) > 1 for pin in ("Q", "QN") if pin in pins):
            used.append(name)
    return count, used


def trace_chains(instances, aliases, outputs):
    """Each chain from its scan_out back to a scan_in, with its inversions."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)

    scan_flops = {name for name, (master, pins) in instances.items() if "SI" in pins}
    traced = {}
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        fault = None
        visited = set()
        while True:
            while net in aliases and net not in drivers:
                net = aliases[net]
            if re.fullmatch(r"scan_in\[\d+\]", net):
                break
            if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", net):
                fault = f"cut at {flops[-1] if flops else 'scan_out'}, whose input is tied to {net}"
                break
            if net not in drivers:
                fault = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            if name in visited:
                fault = f"loop at {name}"
                break
            visited.add(name)
            master, pins = instances[name]
            cell = master.split("_ASAP7")[0]
            if name in scan_flops:
                flops.append(name)
                inversions += pin == "QN"
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB)", cell):
                net = pins.get("A", "")
            elif cell.startswith("INV"):
                inversions += 1
                net = pins.get("A", "")
            else:
                fault = f"passes through {master} {name}"
                break
        flops.reverse()
        source = net if fault is None else None
        if fault is None and source != f"scan_in[{index}]":
            fault = f"starts at {source}"
        traced[index] = {"flops": flops, "inversions": inversions, "fault": fault}
    chained = sum(len(chain["flops"]) for chain in traced.values())
    return traced, len(scan_flops), chained


# ================================================================ stimulus

def patterns(cycles):
    """Alternating bits, then pseudo-random ones, a different stream a chain."""
    streams = []
    for index in range(CHAINS):
        draw = random.Random(7919 * (index + 1))
        bits = [(cycle + index) % 2 for cycle in range(PREAMBLE)]
        bits += [draw.getrandbits(1) for _ in range(cycles - PREAMBLE)]
        streams.append(bits)
    return streams


def write_vectors(path, streams, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(CHAINS))) + "\n")


def simulate(netlist, folder, streams, cycles):
    command = os.environ.get("NETLIST_SIMULATOR", "").strip()
    if not command:
        raise CheckError("NETLIST_SIMULATOR is not set (the tools folder exports it)")
    models = write_cell_models(folder)
    files = folder / "scan_shift.f"
    files.write_text("\n".join(str(path) for path in (models, SIM_CELLS, Path(netlist).resolve(), HARNESS)) + "\n")
    vectors = folder / "scan_vectors.txt"
    dump = folder / "scan_outputs.txt"
    write_vectors(vectors, streams, cycles)
    if dump.exists():
        dump.unlink()

    arguments = shlex.split(command) + ["-f", str(files), "--top", "scan_shift_tb",
                                        f"+vectors={vectors}", f"+outputs={dump}", f"+cycles={cycles}"]
    log = folder / "scan_shift_sim.log"
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT_S, cwd=folder)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"simulator did not finish: {error}")
    seconds = time.time() - started
    if result.returncode != 0:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:])
        raise CheckError(f"simulator exit {result.returncode}, see {log}\n{tail}")
    samples = dump.read_text().split() if dump.exists() else []
    if len(samples) != cycles or any(len(sample) != CHAINS for sample in samples):
        raise CheckError(f"expected {cycles} samples of {CHAINS} bits in {dump}, found {len(samples)}")
    return samples, seconds


# ================================================================ comparison

def compare(bits, observed, delay, inversion):
    """Mismatching and unknown samples once the chain is full."""
    mismatches = unknown = 0
    for cycle in range(delay, len(observed)):
        value = observed[cycle]
        if value not in "01":
            unknown += 1
        elif int(value) != bits[cycle - delay] ^ inversion:
            mismatches += 1
    return mismatches, unknown


def actual_delay(bits, observed):
    """Shortest delay and inversion that the whole output follows, if any."""
    for delay in range(1, len(observed) - PREAMBLE):
        for inversion in (0, 1):
            if all(value in "01" and int(value) == bits[cycle - delay] ^ inversion
                   for cycle, value in enumerate(observed) if cycle >= delay):
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/flow/6_final.v"))
    parser.add_argument("--chains", default=str(ROOT / "build/flow/reports/scan_chains.txt"),
                        help="chain report that gives the expected lengths ('' for the netlist's own)")
    parser.add_argument("--out", default=str(ROOT / "build/own_checks/scan_shift"))
    parser.add_argument("--spares", default="",
                        help="name prefix of spare flops, which must be unused and are then left off the chains")
    arguments = parser.parse_args()
    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    try:
        started = time.time()
        instances, aliases = read_netlist(arguments.netlist)
        traced, scan_flops, chained = trace_chains(instances, aliases, pin_directions())
        spares, used = spare_flops(instances, arguments.spares) if arguments.spares else (0, [])
        if used:
            raise CheckError(f"{len(used)} spare flops drive a net or sit on a chain, e.g. {used[0]}")
        scan_flops -= spares
        report = read_chain_report(arguments.chains) if arguments.chains else None
        print(f"netlist {arguments.netlist}: {len(instances)} instances, {scan_flops} scan flops, "
              f"{chained} on the traced chains ({time.time() - started:.0f} s)")

        expected = {}
        for index, chain in traced.items():
            expected[index] = report[index]["flops"] if report else len(chain["flops"])
        longest = max(expected.values())
        cycles = 2 * longest + PREAMBLE
        streams = patterns(cycles)
        samples, seconds = simulate(arguments.netlist, folder, streams, cycles)
        print(f"shifted {cycles} cycles at the shift rate in {seconds:.0f} s")
    except CheckError as error:
        print(f"scan shift: {error}")
        print("RESULT scan_shift failing_chains=unknown 0 FAIL")
        return 1

    # ---------------------------------------------------------- per chain
    print()
    print(f"{'chain':<6} {'domain':<9} {'flops':>6} {'traced':>6} {'inverts':>7} "
          f"{'mismatch':>8} {'unknown':>7}  result")
    failing = 0
    unchained = scan_flops - chained
    if spares:
        print(f"{spares} spare flops with every output open are left off the chains")
    for index in range(CHAINS):
        chain = traced[index]
        domain = report[index]["domain"] if report else "-"
        observed = [sample[CHAINS - 1 - index] for sample in samples]
        parity = chain["inversions"] % 2
        mismatches, unknown = compare(streams[index], observed, expected[index], parity)
        problems = []
        if chain["fault"]:
            problems.append(f"structure: {chain['fault']}")
        if len(chain["flops"]) != expected[index] and not chain["fault"]:
            problems.append(f"netlist chain has {len(chain['flops'])} flops")
        if report and chain["flops"] and not chain["fault"]:
            if (chain["flops"][0], chain["flops"][-1]) != (report[index]["first"], report[index]["last"]):
                problems.append("first or last flop differs from the report")
        if mismatches or unknown:
            found = actual_delay(streams[index], observed)
            if found:
                problems.append(f"output follows scan_in[{index}] after {found[0]} cycles"
                                f"{' inverted' if found[1] else ''}")
            else:
                problems.append(f"output does not follow scan_in[{index}]")
        verdict = "FAIL" if problems else "PASS"
        failing += bool(problems)
        line = (f"{index:<6} {domain:<9} {expected[index]:>6} {len(chain['flops']):>6} {chain['inversions']:>7} "
                f"{mismatches:>8} {unknown:>7}  {verdict}  {'; '.join(problems)}")
        print(line.rstrip())

    print()
    if unchained:
        print(f"{unchained} scan flops are on no chain")
    verdict = "PASS" if failing == 0 and unchained == 0 else "FAIL"
    print(f"scan shift: {CHAINS - failing} of {CHAINS} chains shift correctly over {cycles} cycles")
    print(f"RESULT scan_shift failing_chains={failing} 0 {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

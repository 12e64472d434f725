#!/usr/bin/env python3
# ===========================================================================
# metal_patch.py: register revision 2 as spare rewiring
# ===========================================================================

import argparse
import glob
import os
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

NETLIST = "build/spare/6_final.v"
LAYOUT = "build/spare/6_final.def"
SPARES = "build/spare/plan/spare_cells.tsv"
PATCH = "metal/patch.tsv"
LIBERTY = "build/flow/lib/asap7sc7p5t_*_SS_nldm_*.lib"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]

CONSTANTS = {"test_mode": 0, "scan_en": 0}

# Timing edits on the revision's one-period crossings from axil_clk: a load
# leaves a hold buffer's output for its input, so that the buffer's delay
# leaves the setup path of that load while its other loads keep it.
# (instance, pin, buffer). The HEIGHT gate puts its AND2 on the path from
# u_regfile.height_q to the input stage's black level registers, whose setup
# slack at SS, 55.0 ps in the 1.0 GHz revision, fell to 7.4 ps. The NAND3
# u_input._0844_ reads that path behind the hold buffers hold21040 and
# hold20919 (28.7 and 63.3 ps at SS), which the 1.0 GHz revision's round
# put on it for the hold of the crossings with clk late. Through its pin A
# hold meets 76.7 ps at FF, so without hold20919 (26.5 ps at FF) it keeps
# about 50 ps, while hold20919's other load, the NOR3 u_input._1464_ to
# event_err_size with 74.2 ps of hold, keeps the buffer.
BYPASSES = [
    ("u_input._0844_", "A", "hold20919"),
]

# Spare gates put in front of one load for hold: (instance, pin, kinds),
# each gate with all its inputs on the net before it, so that a NAND2 or a
# NOR2 inverts. Without hold20919 the NAND3's path through its pin A and
# the AOI21 u_input._1469_ to u_input.line_open, a crossing from axil_clk,
# meets hold by 51.0 ps at FF, below the 67.4 ps of the next crossing
# endpoint, while its setup at SS has more than 500 ps. A NAND2 and a NOR2
# between the AOI21, whose one load is line_open, and that register's D
# give the path its delay back from the nearest cluster (pass0n, whose one
# buffer the change already takes). Put in front of the AOI21's pin A1
# instead, they loaded the NAND3's output, which the acceptance path
# shares, and took 18.2 ps of its setup slack at SS.
DELAYS = [
    ("u_input.line_open$_DFFE_PP_", "D", ("nand2", "nor2")),
]
PREFIX = "eco_rev2_"
INNER_BITS = 20
MOST_BITS = 32
PATTERNS = 4096
LOW_LAYER = 3
MOST_LAYER = 9

# Spare kinds, with the master's pins in the order a gate lists its inputs
KINDS = {
    "inv":   ("INVx1_ASAP7_75t_L",    ["A"]),
    "buf":   ("BUFx2_ASAP7_75t_L",    ["A"]),
    "nand2": ("NAND2xp5_ASAP7_75t_L", ["A", "B"]),
    "nor2":  ("NOR2xp33_ASAP7_75t_L", ["A", "B"]),
    "and2":  ("AND2x2_ASAP7_75t_L",   ["A", "B"]),
    "or2":   ("OR2x2_ASAP7_75t_L",    ["A", "B"]),
    "aoi21": ("AOI21xp5_ASAP7_75t_L", ["A1", "A2", "B"]),
    "oai21": ("OAI21xp5_ASAP7_75t_L", ["A1", "A2", "B"]),
    "aoi22": ("AOI22xp5_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "oai22": ("OAI22xp5_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "ao22":  ("AO22x1_ASAP7_75t_L",   ["A1", "A2", "B1", "B2"]),
    "xor2":  ("XOR2xp5_ASAP7_75t_L",  ["A", "B"]),
    "xnor2": ("XNOR2xp5_ASAP7_75t_L", ["A", "B"]),
}


# ===========================================================================
# Reading
# ===========================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        with open(path) as liberty:
            for line in liberty:
                text = line.strip()
                if depth <= 3:
                    found = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
                    if found and depth == 1:
                        cell = cells.setdefault(found.group(1), {"inputs": [], "outputs": {}, "state": False})
                    found = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                    if found and cell is not None and depth == 2:
                        pin = found.group(2)
                    if cell is not None and re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                        cell["state"] = True
                    found = re.match(r"direction\s*:\s*(\w+)", text)
                    if found and pin is not None and depth == 3:
                        if found.group(1) == "input":
                            cell["inputs"].append(pin)
                        elif found.group(1) == "output":
                            cell["outputs"].setdefault(pin, None)
                    found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if found and pin is not None and depth == 3:
                        cell["outputs"][pin] = found.group(1)
                depth += text.count("{") - text.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
    return cells


def compile_function(text):
    code = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
    code = re.sub(r"\b1\b", "m", code)
    return eval(f"lambda v, m: ({code}) & m")


INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    ports = {}
    for found in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, _, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    for found in INSTANCE.finditer(body):
        master, name, pins = found.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        instances[plain(name)] = (master, {pin.group(1): plain(pin.group(2)) for pin in CONNECTION.finditer(pins)})
    return ports, instances


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]) * 1000, float(words[3]) * 1000)
    return sizes


def read_placement(path, sizes):
    centers = {}
    pins = {}
    section = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
            elif section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    name, master, x, y = found.groups()
                    width, height = sizes.get(master, (0, 0))
                    centers[plain(name.replace("\\", ""))] = (int(x) + width / 2, int(y) + height / 2)
            elif section == "pins":
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    port = found.group(1)
                found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    pins[port] = (int(found.group(1)), int(found.group(2)))
    return centers, pins


def read_spares(path):
    spares = []
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if len(words) >= 7 and not line.startswith("#") and words[1].endswith("_ASAP7_75t_L"):
            spares.append({"name": words[0], "master": words[1], "cluster": words[5], "kind": words[6]})
    return spares


def read_wiring(path):
    """Highest metal of each net's regular wiring, vias counted on both metals."""
    highest = {}
    inside = False
    net = None
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                net = plain(words[1].replace("\\", ""))
                highest[net] = 0
            for place, word in enumerate(words[:-1]):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and re.fullmatch(r"M\d+", words[place + 1]):
                    highest[net] = max(highest[net], int(words[place + 1][1:]))
            for upper in re.findall(r"\bVIA\d(\d)\b", line):
                highest[net] = max(highest[net], int(upper))
    return highest


# ===========================================================================
# Netlist model
# ===========================================================================

class Netlist:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.functions = {}
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("", name)
            else:
                self.loads[name].append(("", name))
        # A tie-low cell's net is a constant, so a spare input left on it is 0
        self.constants = dict(CONSTANTS)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                    if master.startswith("TIELO"):
                        self.constants[net] = 0
                elif cell is not None:
                    self.loads[net].append((name, pin))
        self.flops = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is not None and cell["state"] and "QN" in pins:
                self.flops[re.sub(r"\$_\w+$", "", name)] = pins
        self.order = self.sort()
        self.rank = {name: place for place, name in enumerate(self.order)}

    def combinational(self, name):
        cell = self.cells.get(self.instances[name][0]) if name in self.instances else None
        return cell is not None and not cell["state"]

    def gate(self, net):
        driver = self.driver.get(net)
        if driver and driver[0] and self.combinational(driver[0]):
            return driver[0]
        return None

    def outputs(self, name):
        master, pins = self.instances[name]
        return [pins[pin] for pin in self.cells[master]["outputs"] if pin in pins]

    def inputs(self, name):
        master, pins = self.instances[name]
        return [pins[pin] for pin in self.cells[master]["inputs"] if pin in pins]

    def sort(self):
        pending = {}
        ready = []
        for name in self.instances:
            if not self.combinational(name):
                continue
            waiting = {net for net in self.inputs(name) if self.gate(net)}
            pending[name] = len(waiting)
            if not waiting:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            # A load with two pins on one net waits for that net once
            for net in set(self.outputs(name)):
                for load in {load for load, _ in self.loads[net]}:
                    if load in pending and pending[load] > 0:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            sys.exit(f"metal_patch: {len(pending) - len(order)} cells on combinational loops")
        return order

    def evaluate(self, names, values, mask):
        for name in names:
            master, pins = self.instances[name]
            cell = self.cells[master]
            inputs = {pin: values.get(pins[pin], 0) for pin in cell["inputs"] if pin in pins}
            for pin, function in cell["outputs"].items():
                if pin in pins:
                    if (master, pin) not in self.functions:
                        self.functions[master, pin] = compile_function(function)
                    values[pins[pin]] = self.functions[master, pin](inputs, mask)
        return values

    def cone(self, nets):
        cells, free, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            name = self.gate(net)
            if name is None:
                if net not in self.constants:
                    free.add(net)
            elif name not in cells:
                cells.add(name)
                stack.extend(self.inputs(name))
        return sorted(cells, key=self.rank.get), free

    def fanout_ends(self, net):
        ends, seen, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                if name and self.combinational(name):
                    stack.extend(self.outputs(name))
                else:
                    ends.add((name, pin))
        return ends

    def qn(self, flop):
        return self.flops[flop]["QN"]

    def d(self, flop):
        return self.flops[flop]["D"]

    def connect(self, name, pin, net):
        self.instances[name][1][pin] = net


# ===========================================================================
# Signatures and proofs
# ===========================================================================

class Recorder(dict):
    def __missing__(self, key):
        return 0


def used_nets(function):
    record = Recorder()
    function(record, 1)
    return set(record)


def random_values(nets, width, bias, generator):
    values = {}
    for net in nets:
        chance = bias.get(net, 0.5)
        if chance == 0.5:
            values[net] = generator.getrandbits(width)
        else:
            value = 0
            for bit in range(width):
                if generator.random() < chance:
                    value |= 1 << bit
            values[net] = value
    return values


def signatures(netlist, bias, seed, width=PATTERNS):
    generator = random.Random(seed)
    mask = (1 << width) - 1
    free = set(netlist.driver) | {net for net in netlist.loads}
    free = {net for net in free if netlist.gate(net) is None and net not in netlist.constants}
    values = random_values(sorted(free), width, bias, generator)
    values.update(netlist.constants)
    return netlist.evaluate(netlist.order, values, mask), mask


def truth_pattern(bit, width):
    block = 1 << bit
    unit = ((1 << block) - 1) << block
    return unit * (((1 << width) - 1) // ((1 << (2 * block)) - 1))


def prove(netlist, net, function, nets=None, expression=None):
    """Every value of the support, in chunks of 2^INNER_BITS. With nets and
    expression, the expression over those nets is proved instead of one net."""
    nets = nets or [net]
    expression = expression or (lambda v, m: v[net])
    cells, free = netlist.cone(nets)
    variables = sorted(free | used_nets(function))
    if len(variables) > MOST_BITS:
        return False, f"support of {len(variables)} nets is too large to enumerate"
    inner = variables[:INNER_BITS]
    outer = variables[INNER_BITS:]
    width = 1 << len(inner)
    mask = (1 << width) - 1
    base = {var: truth_pattern(bit, width) for bit, var in enumerate(inner)}
    for chunk in range(1 << len(outer)):
        values = dict(base)
        values.update(netlist.constants)
        for bit, var in enumerate(outer):
            values[var] = mask if chunk >> bit & 1 else 0
        netlist.evaluate(cells, values, mask)
        if expression(values, mask) != function(values, mask):
            return False, f"differs over {len(variables)} inputs"
    return True, f"equal over all 2^{len(variables)} values of {len(variables)} inputs"


def search(netlist, function, bias, seed):
    values, mask = signatures(netlist, bias, seed)
    target = function(values, mask)
    if target in (0, mask):
        sys.exit("metal_patch: a search target is constant under its patterns")
    return sorted(net for net, value in values.items() if value == target)


def find(netlist, label, function, bias, seed=1, limit=12, required=True):
    """Nets equal to the function, each proved over its whole support."""
    proved = []
    for net in search(netlist, function, bias, seed)[:limit]:
        equal, how = prove(netlist, net, function)
        if equal:
            proved.append((net, how))
    if required and not proved:
        sys.exit(f"metal_patch: no net in the netlist equals {label}")
    return proved


# ===========================================================================
# Register file functions, revision 1 and 2
# ===========================================================================

ID_VALUE = {1: 0x524D0103, 2: 0x524D0203}

# Read image by register index, data bit to register. BUSY is left out.
READ_IMAGE = {
    1: {0: "u_regfile.bypass_q", **{4 + pass_: f"u_regfile.pass_bypass_q[{pass_}]" for pass_ in range(3)}},
    2: {**{bit: f"u_regfile.width_q[{bit}]" for bit in range(12)},
        16: "u_regfile.x_phase_q[0]", 17: "u_regfile.x_phase_q[1]",
        20: "u_regfile.y_phase_q[0]", 21: "u_regfile.y_phase_q[1]"},
    3: {bit: f"u_regfile.height_q[{bit}]" for bit in range(16)},
    4: {**{bit: f"u_regfile.black_r_q[{bit}]" for bit in range(12)},
        **{16 + bit: f"u_regfile.black_g_q[{bit}]" for bit in range(12)}},
    5: {**{bit: f"u_regfile.black_b_q[{bit}]" for bit in range(12)},
        **{16 + bit: f"u_regfile.black_w_q[{bit}]" for bit in range(12)}},
    6: {bit: f"u_regfile.strength_q[{bit}]" for bit in range(24)},
    7: {**{8 + bit: f"u_regfile.stripes_q[{bit}]" for bit in range(8)},
        **{16 + bit: f"u_regfile.errors_q[{bit}]" for bit in range(4)}},
}


class Registers:
    def __init__(self, netlist):
        self.netlist = netlist

    def q(self, v, m, flop):
        return m & ~v[self.netlist.qn(flop)]

    @staticmethod
    def any(v, names):
        value = 0
        for name in names:
            value |= v[name]
        return value

    # ------------------------------------------------------------ resets
    def reset(self, v, m):
        return self.q(v, m, "u_reset_axil.sample[1]")

    # ------------------------------------------------------------ read channel
    def read_accept(self, v, m):
        return ~self.q(v, m, "u_regfile.rvalid_q") & v["s_axil_arvalid"] & m

    def read_index(self, v, m, index):
        value = m & ~self.any(v, [f"s_axil_araddr[{bit}]" for bit in range(5, 12)])
        for bit in range(3):
            address = v[f"s_axil_araddr[{2 + bit}]"]
            value &= address if index >> bit & 1 else ~address
        return value

    def id_read(self, v, m):
        return m & ~self.reset(v, m) & self.read_accept(v, m) & self.read_index(v, m, 0)

    def rdata_next(self, v, m, bit, revision):
        value = m if ID_VALUE[revision] >> bit & 1 else 0
        word = self.read_index(v, m, 0) & value
        for index, image in READ_IMAGE.items():
            if bit in image:
                word |= self.read_index(v, m, index) & self.q(v, m, image[bit])
        accept = self.read_accept(v, m)
        held = self.q(v, m, f"u_regfile.rdata_q[{bit}]")
        return m & ~self.reset(v, m) & ((accept & word) | (~accept & held))

    # ------------------------------------------------------------ write channel
    def write_accept(self, v, m):
        address_ready = self.q(v, m, "u_regfile.awready_q")
        data_ready = self.q(v, m, "u_regfile.wready_q")
        response = self.q(v, m, "u_regfile.bvalid_q")
        address = (address_ready & v["s_axil_awvalid"]) | (~address_ready & ~response)
        data = (data_ready & v["s_axil_wvalid"]) | (~data_ready & ~response)
        return address & data & m

    def write_word(self, v, m, bit):
        address_ready = self.q(v, m, "u_regfile.awready_q")
        return (address_ready & v[f"s_axil_awaddr[{bit}]"]) | \
            (~address_ready & self.q(v, m, f"u_regfile.held_word[{bit}]"))

    def write_select_status(self, v, m):
        select = self.write_accept(v, m)
        for bit in range(2, 12):
            word = self.write_word(v, m, bit)
            select &= word if bit < 5 else ~word
        return select

    def write_bit_8(self, v, m):
        data_ready = self.q(v, m, "u_regfile.wready_q")
        data = (data_ready & v["s_axil_wdata[8]"]) | (~data_ready & self.q(v, m, "u_regfile.held_data[8]"))
        strobe = (data_ready & v["s_axil_wstrb[1]"]) | (~data_ready & self.q(v, m, "u_regfile.held_strobe[1]"))
        return data & strobe & m

    def stripes_clear(self, v, m):
        return self.write_select_status(v, m) & self.write_bit_8(v, m)

    def stripes_next(self, v, m, bit, revision):
        keep = m & ~self.stripes_clear(v, m) if revision == 2 else m
        carry = self.q(v, m, "u_status.held_q[0]")
        for lower in range(bit):
            carry &= self.q(v, m, f"u_regfile.stripes_q[{lower}]") & keep
        value = (self.q(v, m, f"u_regfile.stripes_q[{bit}]") & keep) ^ carry
        return m & ~self.reset(v, m) & value

    # ------------------------------------------------------------ stripe size
    def height_at_least_4(self, v, m):
        return m & ~self.all_low(v, m, "u_regfile.height_q", range(2, 16))

    def all_low(self, v, m, register, bits):
        value = m
        for bit in bits:
            value &= ~self.q(v, m, f"{register}[{bit}]")
        return value

    def size_ok(self, v, m, revision):
        width_low = self.all_low(v, m, "u_regfile.width_q", range(2, 12))
        width_high = self.q(v, m, "u_regfile.width_q[11]") & ~self.all_low(v, m, "u_regfile.width_q", range(11))
        value = ~width_low & ~width_high & self.height_at_least_4(v, m)
        if revision == 2:
            value &= self.all_low(v, m, "u_regfile.height_q", range(13, 16))
        return value & m


# ===========================================================================
# Patch
# ===========================================================================

def read_bias():
    bias = {f"s_axil_araddr[{bit}]": 0.05 for bit in range(5, 12)}
    bias.update({f"s_axil_araddr[{bit}]": 0.2 for bit in range(2, 5)})
    return bias


def write_bias(netlist):
    bias = {}
    for bit in range(2, 12):
        high = bit < 5
        bias[f"s_axil_awaddr[{bit}]"] = 0.85 if high else 0.05
        bias[netlist.qn(f"u_regfile.held_word[{bit}]")] = 0.15 if high else 0.95
    bias.update({"s_axil_wdata[8]": 0.7, "s_axil_wstrb[1]": 0.7,
                 netlist.qn("u_regfile.held_data[8]"): 0.3, netlist.qn("u_regfile.held_strobe[1]"): 0.3})
    return bias


def size_bias(netlist):
    bias = {netlist.qn(f"u_regfile.width_q[{bit}]"): 0.92 for bit in range(12)}
    bias.update({netlist.qn(f"u_regfile.height_q[{bit}]"): 0.92 for bit in range(16)})
    return bias


def instance_of(netlist, flop):
    for name in netlist.instances:
        if name.startswith(flop + "$_"):
            return name
    sys.exit(f"metal_patch: no register {flop}")


def logic_driver(netlist, net):
    """The gate behind a net, past buffers."""
    name = netlist.gate(net)
    while name is not None:
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if len(cell["inputs"]) == 1 and list(cell["outputs"].values()) == [cell["inputs"][0]]:
            name = netlist.gate(pins[cell["inputs"][0]])
        else:
            return name
    return None


class Plan:
    def __init__(self, netlist):
        self.netlist = netlist
        self.registers = Registers(netlist)
        self.gates = []
        self.findings = []

    def note(self, label, net, how):
        if (label, net, how) not in self.findings:
            self.findings.append((label, net, how))

    def add(self, label, kind, inputs, loads, meaning):
        output = PREFIX + label
        self.gates.append({"label": label, "kind": kind, "inputs": inputs, "output": output,
                           "loads": loads, "meaning": meaning})
        return output

    # ------------------------------------------------------------ hold delays
    def delays(self, delays=DELAYS):
        for name, pin, kinds in delays:
            if name not in self.netlist.instances or pin not in self.netlist.instances[name][1]:
                sys.exit(f"metal_patch: no pin {name}/{pin} for a hold delay")
            if sum(kind in ("inv", "nand2", "nor2") for kind in kinds) % 2 or \
                    any(kind not in ("buf", "inv", "nand2", "nor2") for kind in kinds):
                sys.exit(f"metal_patch: the hold delay at {name}/{pin} does not pass its input")
            net = self.netlist.instances[name][1][pin]
            base = "hold_" + re.sub(r"[^A-Za-z0-9]+", "_", plain(name).split(".")[-1]).strip("_") + f"_{pin}"
            meaning = f"hold delay in front of {name}/{pin}"
            for index, kind in enumerate(kinds):
                label = f"{base}_{index}"
                loads = [(name, pin)] if index == len(kinds) - 1 else []
                inputs = [net] * len(KINDS[kind][1])
                net = self.add(label, kind, inputs, loads, f"{meaning}, {index + 1} of {len(kinds)}, {kind}")

    def proved(self, label, net, function):
        equal, how = prove(self.netlist, net, function)
        if not equal:
            sys.exit(f"metal_patch: {net} is not {label} ({how})")
        self.note(label, net, how)

    # ------------------------------------------------------------ ID revision
    def identity(self):
        netlist, registers = self.netlist, self.registers
        not_id_read = lambda v, m: m & ~registers.id_read(v, m)
        net, how = find(netlist, "no ID read accepted", not_id_read, read_bias())[0]
        self.note("no ID read accepted", net, how)
        for bit in (30, 8, 9):
            flop = f"u_regfile.rdata_q[{bit}]"
            self.proved(f"next {flop}", netlist.d(flop),
                        lambda v, m, bit=bit: registers.rdata_next(v, m, bit, 1))
        # Bit 9 of the old next value is 0 on an ID read, so XNOR with the
        # complement of that read sets it exactly then.
        # Bit 8 takes an AO22 with its second pair left on the cluster's tie,
        # because the HEIGHT limit takes the cluster's AND2.
        for bit, kind, meaning in ((8, "ao22", "RDATA[8] cleared on an ID read"),
                                   (9, "xnor2", "RDATA[9] set on an ID read")):
            flop = f"u_regfile.rdata_q[{bit}]"
            self.add(f"rdata{bit}", kind, [netlist.d(flop), net],
                     [(instance_of(netlist, flop), "D")], meaning)

    # ------------------------------------------------------------ STRIPES clear
    def stripes(self):
        netlist, registers = self.netlist, self.registers
        values, mask = signatures(netlist, {}, 2)
        reset = registers.reset(values, mask)
        select_n = find(netlist, "no STATUS write", lambda v, m: m & ~registers.write_select_status(v, m),
                        write_bias(netlist))[0]
        self.note("no STATUS write", *select_n)

        # Either form serves, since the reset wins in the gate that takes it
        options = [("no WDATA[8] with WSTRB[1]", lambda v, m: m & ~registers.write_bit_8(v, m)),
                   ("no WDATA[8] with WSTRB[1] out of reset",
                    lambda v, m: m & ~(registers.write_bit_8(v, m) & ~registers.reset(v, m)))]
        for label, function in options:
            data_n = find(netlist, label, function, write_bias(netlist), required=False)
            if data_n:
                data_n = data_n[0]
                self.note(label, *data_n)
                break
        else:
            sys.exit("metal_patch: no net in the netlist equals WDATA[8] with WSTRB[1]")

        targets = {(instance_of(netlist, f"u_regfile.stripes_q[{bit}]"), "D") for bit in range(8)}
        active, inactive = [], []
        for bit in range(1, 8):
            name = logic_driver(netlist, netlist.d(f"u_regfile.stripes_q[{bit}]"))
            master, pins = netlist.instances[name]
            found = []
            for pin in netlist.cells[master]["inputs"]:
                if values.get(pins.get(pin)) == reset:
                    found.append((pin, True))
                elif values.get(pins.get(pin)) == mask ^ reset:
                    found.append((pin, False))
            if len(found) != 1:
                sys.exit(f"metal_patch: stripes_q[{bit}] has {len(found)} reset inputs at {name}")
            pin, high = found[0]
            if not all(netlist.fanout_ends(net) <= targets for net in netlist.outputs(name)):
                sys.exit(f"metal_patch: {name} drives more than the stripe counter")
            function = registers.reset if high else (lambda v, m: m & ~registers.reset(v, m))
            self.proved("reset" if high else "no reset", pins[pin], function)
            (active if high else inactive).append((name, pin))
        reset_n = next((netlist.instances[name][1][pin] for name, pin in inactive), None)
        if reset_n is None:
            reset_n = find(netlist, "no reset", lambda v, m: m & ~registers.reset(v, m), {})[0][0]

        count = netlist.qn("u_regfile.stripes_q[0]")
        increment = [(name, pin) for name, pin in netlist.loads[count]
                     if name and netlist.combinational(name)
                     and all(netlist.fanout_ends(net) <= targets for net in netlist.outputs(name))]
        if not increment:
            sys.exit("metal_patch: no increment input of stripes_q[0] found")

        # The clear joins the reset at the last gate of bits 7:1. Bit 0 keeps
        # its reset and counts from 0 while cleared, so that a stripe done at
        # the clearing edge is kept.
        cleared = self.add("stripes_reset", "oai21", [select_n[0], data_n[0], reset_n], active,
                         "reset or STRIPES clear, into the reset inputs of stripes_q[7:1]")
        self.add("stripes_reset_n", "inv", [cleared], inactive,
                 "neither reset nor clear, into the reset-low inputs of stripes_q[7:1]")
        self.add("stripes_count0", "or2", [count, cleared], increment,
                 "stripes_q[0] seen as 0 by the increment while cleared")

    # ------------------------------------------------------------ height limit
    def height(self):
        netlist, registers = self.netlist, self.registers
        candidates = find(netlist, "HEIGHT at least 4", registers.height_at_least_4, size_bias(netlist))
        for net, how in candidates:
            self.note("HEIGHT at least 4", net, how)
        nets = {net for net, _ in candidates}
        loads = [(name, pin) for net in sorted(nets) for name, pin in netlist.loads[net]
                 if not (name and set(netlist.outputs(name)) & nets)]
        if not loads or any(not name for name, _ in loads):
            sys.exit("metal_patch: the HEIGHT check has no loads to move")
        # The limit joins the HEIGHT check before it meets the width checks,
        # so the 1 GHz paths from the width register keep their length. It is
        # formed from the register bits alone and meets the check in one AND,
        # because the check starts the acceptance path, which crosses from
        # axil_clk in one clk period.
        low = [netlist.qn(f"u_regfile.height_q[{bit}]") for bit in (13, 14, 15)]
        upper = self.add("height_13_14", "nand2", [low[0], low[1]], [], "HEIGHT[13] or HEIGHT[14]")
        high = self.add("height_15", "inv", [low[2]], [], "HEIGHT[15]")
        fits = self.add("height_fits", "nor2", [upper, high], [], "HEIGHT below 8,192")
        self.add("height_ok", "and2", [fits, sorted(nets)[0]], loads, "HEIGHT at least 4 and below 8,192")


class LowPlan(Plan):
    """Revision 2 from nets whose wiring stays on M1 to M3.

    A changed net is routed again from scratch, so a net with wiring above
    M3 would change those masks as well. Every net that is tapped or loses a
    pin is therefore taken from the low nets, and the STRIPES clear enters
    at each counter bit instead of at the shared reset nets."""

    def __init__(self, netlist, highest):
        super().__init__(netlist)
        self.highest = highest

    def low(self, net):
        return self.highest.get(net, MOST_LAYER + 1) <= LOW_LAYER

    def find_low(self, label, function, bias, seed=1):
        for net in search(self.netlist, function, bias, seed):
            if self.low(net):
                equal, how = prove(self.netlist, net, function)
                if equal:
                    self.note(label, net, how)
                    return net
        sys.exit(f"metal_patch: no net on M1 to M3 equals {label}")

    def recover(self, label, flop, function, bias):
        """A register bit as the XOR of two low nets next to its output."""
        netlist = self.netlist
        nearby = set()
        for name, _ in netlist.loads[netlist.qn(flop)]:
            if name and netlist.combinational(name):
                nearby.update(netlist.outputs(name))
                nearby.update(netlist.inputs(name))
        nearby = sorted(net for net in nearby if self.low(net) and netlist.driver.get(net))
        values, mask = signatures(netlist, bias, 1)
        target = function(values, mask)
        for place, first in enumerate(nearby):
            for second in nearby[place + 1:]:
                both = values[first] ^ values[second]
                if both not in (target, mask ^ target):
                    continue
                kind = "xor2" if both == target else "xnor2"
                expression = (lambda v, m, a=first, b=second: v[a] ^ v[b]) if kind == "xor2" else \
                    (lambda v, m, a=first, b=second: m & ~(v[a] ^ v[b]))
                equal, how = prove(netlist, None, function, [first, second], expression)
                if equal:
                    self.note(label, f"{first} {kind} {second}", how)
                    return kind, [first, second]
        sys.exit(f"metal_patch: {label} has no low copy and no pair of low nets that gives it")

    # ------------------------------------------------------------ ID revision
    def identity(self):
        netlist, registers = self.netlist, self.registers
        bias = read_bias()
        high = self.find_low("ARADDR[11:5] zero", lambda v, m: m & ~registers.any(
            v, [f"s_axil_araddr[{bit}]" for bit in range(5, 12)]), bias)
        low = self.find_low("ARADDR[4:2] zero", lambda v, m: m & ~registers.any(
            v, [f"s_axil_araddr[{bit}]" for bit in range(2, 5)]), bias)
        idle = self.find_low("no read accepted", lambda v, m: m & ~registers.read_accept(v, m), bias)
        running = self.find_low("no reset", lambda v, m: m & ~registers.reset(v, m), {})
        for bit in (8, 9):
            flop = f"u_regfile.rdata_q[{bit}]"
            self.proved(f"next {flop}", netlist.d(flop), lambda v, m, bit=bit: registers.rdata_next(v, m, bit, 1))

        address_n = self.add("id_address_n", "nand2", [high, low], [], "no ID address")
        accepted = self.add("id_accept", "nor2", [address_n, idle], [], "ID address read accepted")
        read_n = self.add("id_read_n", "nand2", [accepted, running], [], "no ID read accepted out of reset")
        # Bit 8 takes an AO22 with its second pair left on the cluster's tie,
        # because the HEIGHT limit takes the cluster's AND2.
        for bit, kind, meaning in ((8, "ao22", "RDATA[8] cleared on an ID read"),
                                   (9, "xnor2", "RDATA[9] set on an ID read")):
            flop = f"u_regfile.rdata_q[{bit}]"
            self.add(f"rdata{bit}", kind, [netlist.d(flop), read_n],
                     [(instance_of(netlist, flop), "D")], meaning)

    # ------------------------------------------------------------ STRIPES clear
    def stripes(self):
        netlist, registers = self.netlist, self.registers
        bias = write_bias(netlist)
        accepted = self.find_low("write accepted", registers.write_accept, bias)
        high = self.find_low("AWADDR[11:5] zero", lambda v, m: m & ~self.words(v, m, range(5, 12)), bias)
        word_4 = self.find_low("AWADDR[4] set", lambda v, m: registers.write_word(v, m, 4), bias)
        word_3_2 = self.find_low("AWADDR[3:2] set", lambda v, m: registers.write_word(v, m, 2) &
                                 registers.write_word(v, m, 3), bias)
        data_n = self.find_low("no WDATA[8] with WSTRB[1] out of reset", lambda v, m: m & ~(
            registers.write_bit_8(v, m) & ~registers.reset(v, m)), bias)

        low_write_n = self.add("stripes_write_n", "nand2", [accepted, high], [],
                               "no write accepted below address 0x20")
        cleared_low = self.add("stripes_write_8", "nor2", [low_write_n, data_n], [],
                               "write below 0x20 with WDATA[8] and WSTRB[1], out of reset")
        status = self.add("stripes_status", "and2", [word_4, word_3_2], [], "AWADDR[4:2] selects STATUS")
        keep = self.add("stripes_keep", "nand2", [cleared_low, status], [], "no STRIPES clear")

        values, mask = signatures(netlist, {}, 2)
        reset = registers.reset(values, mask)
        targets = {(instance_of(netlist, f"u_regfile.stripes_q[{bit}]"), "D") for bit in range(8)}
        clear = None
        for bit in range(1, 8):
            flop = f"u_regfile.stripes_q[{bit}]"
            if self.low(netlist.d(flop)):
                self.add(f"stripes_bit{bit}", "and2", [netlist.d(flop), keep],
                         [(instance_of(netlist, flop), "D")], f"stripes_q[{bit}] cleared")
                continue
            # The D net runs above M3, so the clear enters at an input of the
            # gate behind it that alone forces the next value to 0.
            name = logic_driver(netlist, netlist.d(flop))
            if not all(netlist.fanout_ends(net) <= targets for net in netlist.outputs(name)):
                sys.exit(f"metal_patch: {name} drives more than the stripe counter")
            pin, level = self.forcing_pin(name, values, reset)
            net = netlist.instances[name][1][pin]
            if level == 0:
                self.add(f"stripes_bit{bit}", "and2", [net, keep], [(name, pin)], f"stripes_q[{bit}] cleared")
            else:
                if clear is None:
                    clear = self.add("stripes_clear", "inv", [keep], [], "STRIPES clear")
                self.add(f"stripes_bit{bit}", "or2", [net, clear], [(name, pin)], f"stripes_q[{bit}] cleared")

        count = netlist.qn("u_regfile.stripes_q[0]")
        increment = [(name, pin) for name, pin in netlist.loads[count]
                     if name and netlist.combinational(name)
                     and all(netlist.fanout_ends(net) <= targets for net in netlist.outputs(name))]
        if not increment or not self.low(count):
            sys.exit("metal_patch: no increment input of stripes_q[0] on a low net")
        self.add("stripes_count0", "ao22", [cleared_low, status, count, count], increment,
                 "stripes_q[0] seen as 0 by the increment while cleared")

    def words(self, v, m, bits):
        value = 0
        for bit in bits:
            value |= self.registers.write_word(v, m, bit)
        return value

    def forcing_pin(self, name, values, reset):
        """A low input other than the reset that forces the output to 0."""
        netlist = self.netlist
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        inputs = [pin for pin in cell["inputs"] if pin in pins]
        output = next(pin for pin in cell["outputs"] if pin in pins)
        function = compile_function(cell["outputs"][output])
        width = 1 << len(inputs)
        mask = (1 << width) - 1
        table = {pin: truth_pattern(bit, width) for bit, pin in enumerate(inputs)}
        result = function(table, mask)
        for pin in inputs:
            net = pins[pin]
            if values.get(net) in (reset, mask ^ reset) or not self.low(net):
                continue
            for level in (0, 1):
                chosen = table[pin] if level else mask & ~table[pin]
                if result & chosen == 0:
                    return pin, level
        sys.exit(f"metal_patch: {name} has no low input that clears it")

    # ------------------------------------------------------------ height limit
    def height(self):
        netlist, registers = self.netlist, self.registers
        bias = size_bias(netlist)
        least = self.find_low("HEIGHT at least 4", registers.height_at_least_4, bias)
        loads = list(netlist.loads[least])
        if not loads or any(not name for name, _ in loads):
            sys.exit("metal_patch: the HEIGHT check has no loads to move")
        bit_13 = self.find_low("HEIGHT[13]", lambda v, m: registers.q(v, m, "u_regfile.height_q[13]"), bias)
        clear_n = []
        for bit in (14, 15):
            flop = f"u_regfile.height_q[{bit}]"
            kind, pair = self.recover(f"HEIGHT[{bit}] low", flop,
                                      lambda v, m, flop=flop: m & ~registers.q(v, m, flop), bias)
            clear_n.append(self.add(f"height_{bit}_n", kind, pair, [], f"HEIGHT[{bit}] low"))
        upper = self.add("height_14_15", "nand2", clear_n, [], "HEIGHT[14] or HEIGHT[15]")
        fits = self.add("height_fits", "nor2", [upper, bit_13], [], "HEIGHT below 8,192")
        self.add("height_ok", "and2", [fits, least], loads, "HEIGHT at least 4 and below 8,192")


# ===========================================================================
# Spare choice
# ===========================================================================

def net_points(netlist, net, centers, pins):
    points = []
    for name, pin in [netlist.driver.get(net, ("", ""))] + netlist.loads.get(net, []):
        if name and name in centers:
            points.append(centers[name])
        elif not name and pin in pins:
            points.append(pins[pin])
    return points


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def choose_spares(plan, spares, centers, pins):
    netlist = plan.netlist
    free = defaultdict(list)
    for spare in spares:
        master, connections = netlist.instances.get(spare["name"], (None, {}))
        tie = f"spare_{spare['cluster']}_tie"
        unused = all(net == tie for net in connections.values())
        if spare["kind"] in KINDS and unused and spare["name"] in centers:
            free[spare["kind"]].append(spare)

    outputs = {gate["output"]: gate for gate in plan.gates}
    consumers = defaultdict(list)
    for gate in plan.gates:
        for net in gate["inputs"]:
            if net in outputs:
                consumers[outputs[net]["label"]].append(gate)

    chosen = {}
    pending = list(plan.gates)
    while pending:
        # One gate at a time in plan order, so that the gates planned first
        # take the nearest spares of their kind.
        ready = [gate for gate in pending if all(user["label"] in chosen for user in consumers[gate["label"]])]
        if not ready:
            sys.exit("metal_patch: the new gates form a loop")
        for gate in ready[:1]:
            pending.remove(gate)
            anchor = [centers[name] for name, _ in gate["loads"]]
            anchor += [chosen[user["label"]]["center"] for user in consumers[gate["label"]]]
            middle = mean(anchor)
            taps = []
            for net in gate["inputs"]:
                points = net_points(netlist, net, centers, pins) if net not in outputs else []
                if points:
                    taps.append(min(points, key=lambda point: manhattan(point, middle)))
            centroid = mean(anchor + taps)
            options = free[gate["kind"]]
            if not options:
                sys.exit(f"metal_patch: no free spare of kind {gate['kind']} for {gate['label']}")
            spare = min(options, key=lambda spare: (manhattan(centers[spare["name"]], centroid), spare["name"]))
            options.remove(spare)
            gate["spare"] = spare
            gate["center"] = centers[spare["name"]]
            gate["distance"] = manhattan(centers[spare["name"]], centroid) / 1000
            chosen[gate["label"]] = gate
    return plan.gates


def edits_of(gates):
    edits = []
    for gate in gates:
        master, pin_names = KINDS[gate["kind"]]
        for pin, net in zip(pin_names, gate["inputs"]):
            edits.append((gate["spare"]["name"], pin, net))
        edits.append((gate["spare"]["name"], "Y", gate["output"]))
        for name, pin in gate["loads"]:
            edits.append((name, pin, gate["output"]))
    return edits


def bypass_edits(netlist, bypasses):
    """Each load moved from a buffer's output to its input, checked to be a
    one-input cell whose function is its input."""
    edits, notes = [], []
    for name, pin, buffer in bypasses:
        if name not in netlist.instances or buffer not in netlist.instances:
            sys.exit(f"metal_patch: bypass of {buffer} at {name}/{pin}: no such instance")
        master, pins = netlist.instances[buffer]
        cell = netlist.cells.get(master)
        if cell is None or cell["state"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            sys.exit(f"metal_patch: {buffer} ({master}) is not a buffer")
        (source,) = cell["inputs"]
        ((target, function),) = cell["outputs"].items()
        if (function or "").strip("() ") != source:
            sys.exit(f"metal_patch: {buffer} ({master}) computes {function}, not its input")
        if netlist.instances[name][1].get(pin) != pins.get(target):
            sys.exit(f"metal_patch: {name}/{pin} is not on the output of {buffer}")
        edits.append((name, pin, pins[source]))
        notes.append(f"{name}/{pin} from {buffer}/{target} ({pins[target]}) to {buffer}/{source} ({pins[source]})")
    return edits, notes


# ===========================================================================
# Edits
# ===========================================================================

def read_patch(path):
    edits = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != 4 or words[0] != "connect":
            sys.exit(f"metal_patch: not a connect edit: {line}")
        edits.append(tuple(words[1:]))
    return edits


def changed_nets(netlist, edits):
    """Nets that gain or lose a pin, which the router wires again."""
    changed = set()
    for name, pin, net in edits:
        changed.add(net)
        old = netlist.instances[name][1].get(pin)
        if old:
            changed.add(old)
    return sorted(changed)


def patched_model(netlist, edits):
    instances = dict(netlist.instances)
    for name, pin, net in edits:
        if name not in instances:
            sys.exit(f"metal_patch: no instance {name}")
        master, pins = instances[name]
        instances[name] = (master, dict(pins))
        instances[name][1][pin] = net
    return Netlist(netlist.ports, instances, netlist.cells)


def apply_text(text, edits):
    """Reconnect pins in the netlist text, and declare the new nets."""
    spans = {}
    for found in INSTANCE.finditer(text):
        spans[plain(found.group(2))] = (found.start(3), found.end(3))
    changes = defaultdict(dict)
    for name, pin, net in edits:
        if name not in spans:
            sys.exit(f"metal_patch: no instance {name} in the netlist")
        changes[name][pin] = net
    known = set(re.findall(r"^\s*wire\s+(\\\S+|\w+)\s*;", text, re.M))
    known = {plain(name) for name in known}
    new_nets = sorted({net for _, _, net in edits if net not in known})

    pieces, position = [], 0
    for name in sorted(changes, key=lambda name: spans[name][0]):
        start, end = spans[name]
        connections = text[start:end]
        for pin, net in changes[name].items():
            pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()]*?)\s*\)" % re.escape(pin))
            replacement = f".{pin}({escaped(net)})"
            connections, count = pattern.subn(lambda _: replacement, connections)
            if count == 0:
                connections = connections.rstrip() + f",\n    {replacement}"
        pieces += [text[position:start], connections]
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    declarations = "".join(f" wire {escaped(net)};\n" for net in new_nets if net not in known)
    last = list(re.finditer(r"^\s*wire\s+.*;\n", text, re.M))[-1]
    return text[:last.end()] + declarations + text[last.end():]


# ===========================================================================
# Checks of the patched netlist
# ===========================================================================

def check(netlist, edits, size_nets):
    model = patched_model(netlist, edits)
    registers = Registers(model)
    results = []

    for bit in (8, 9):
        flop = f"u_regfile.rdata_q[{bit}]"
        equal, how = prove(model, model.d(flop), lambda v, m, bit=bit: registers.rdata_next(v, m, bit, 2))
        results.append((f"next {flop}, revision 2", equal, how))

    for net, positive in size_nets:
        function = (lambda v, m: registers.size_ok(v, m, 2)) if positive else \
            (lambda v, m: m & ~registers.size_ok(v, m, 2))
        equal, how = prove(model, net, function)
        results.append((f"{net} as {'' if positive else 'not '}size_ok, revision 2", equal, how))

    # The counter's support is too wide to enumerate, so it is sampled here
    # and proved by the equivalence run.
    bias = write_bias(model)
    wrong = hits = 0
    for seed in range(8):
        values, mask = signatures(model, bias, 100 + seed)
        for bit in range(8):
            flop = f"u_regfile.stripes_q[{bit}]"
            wrong += bin(values[model.d(flop)] ^ registers.stripes_next(values, mask, bit, 2)).count("1")
        hits += bin(registers.stripes_clear(values, mask) & ~registers.reset(values, mask)).count("1")
    results.append(("next stripes_q[7:0], revision 2", wrong == 0,
                    f"{wrong} differences in 8 x {PATTERNS} patterns, {hits} of them clears"))
    return results


# ===========================================================================
# Output
# ===========================================================================

def write_patch(path, gates, edits, findings, results, sources, command, wiring, bypasses=()):
    lines = [
        "# metal/patch.tsv: spare rewiring of register revision 2",
        "# Generated by scripts/metal_patch.py, not edited by hand. Regenerate with",
        f"#   {command}",
        f"# from {', '.join(sources)}.",
        "# Each line: connect, instance, pin, net. The pin leaves its net and joins the",
        "# named net, which is created when it does not exist.",
        "#",
        "# Nets found, each proved over every value of its support",
    ]
    for label, net, how in findings:
        lines.append(f"#   {net:<28} {label} ({how})")
    lines.append("#")
    lines.append("# Gates, with the spare used and its distance to the centroid of its pins")
    for gate in gates:
        lines.append(f"#   {gate['output']:<28} {gate['kind']:<6} {gate['spare']['name']:<22} "
                     f"{gate['distance']:7.2f} um  {gate['meaning']}")
    lines.append("#")
    lines.append("# Checks of the patched netlist")
    for label, equal, how in results:
        lines.append(f"#   {'pass' if equal else 'FAIL'}  {label} ({how})")
    if wiring:
        lines.append("#")
        lines.append("# Changed nets by the highest metal of their wiring before the patch")
        for layer in sorted({layer for _, layer in wiring}):
            names = [net for net, used in wiring if used == layer]
            label = f"M{layer}" if layer else "new"
            lines.append(f"#   {label:<4} {len(names):3d}  {' '.join(names)}")
    for gate in gates:
        lines.append("")
        lines.append(f"# {gate['output']}: {gate['meaning']}")
        for edit in edits_of([gate]):
            lines.append("connect\t" + "\t".join(edit))
    for edit, note in bypasses:
        lines.append("")
        lines.append(f"# timing: {note}")
        lines.append("connect\t" + "\t".join(edit))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Spare rewiring of register revision 2")
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--layout", default=LAYOUT)
    parser.add_argument("--spares", default=SPARES)
    parser.add_argument("--liberty", default=LIBERTY, help="glob of the Liberty files")
    parser.add_argument("--out", default=PATCH)
    parser.add_argument("--low-nets", action="store_true",
                        help="tap and move pins only on nets wired on M1 to M3")
    parser.add_argument("--apply", nargs=2, metavar=("NETLIST", "OUT"),
                        help="apply the patch (--out) to NETLIST and write OUT")
    args = parser.parse_args()

    if args.apply:
        source, target = args.apply
        edits = read_patch(args.out)
        Path(target).write_text(apply_text(Path(source).read_text(), edits))
        print(f"{len(edits)} edits applied to {source}, written to {target}")
        return

    libraries = sorted(glob.glob(args.liberty))
    if not libraries:
        sys.exit(f"metal_patch: no Liberty files at {args.liberty}")
    cells = read_liberty(libraries)
    netlist = Netlist(*read_netlist(args.netlist), cells)

    # The height logic is planned first, so it takes the nearest spares
    # for the 1 GHz paths of the input stage.
    highest = {}
    if args.low_nets:
        highest = read_wiring(args.layout)
        plan = LowPlan(netlist, highest)
        plan.height()
        plan.identity()
        plan.stripes()
    else:
        plan = Plan(netlist)
        plan.height()
        plan.identity()
        plan.stripes()
        plan.delays()

    registers = plan.registers
    size_nets = []
    for positive in (True, False):
        function = (lambda v, m: registers.size_ok(v, m, 1)) if positive else \
            (lambda v, m: m & ~registers.size_ok(v, m, 1))
        for net in search(netlist, function, size_bias(netlist), 3):
            if prove(netlist, net, function)[0]:
                size_nets.append((net, positive))
    if not size_nets:
        sys.exit("metal_patch: no size_ok net found")

    sizes = read_sizes([LEF_DIR / name for name in CELL_LEFS])
    centers, pins = read_placement(args.layout, sizes)
    gates = choose_spares(plan, read_spares(args.spares), centers, pins)
    timing_edits, timing_notes = bypass_edits(netlist, BYPASSES)
    edits = edits_of(gates) + timing_edits
    results = check(netlist, edits, size_nets)

    wiring = []
    if args.low_nets:
        wiring = [(net, highest.get(net, 0)) for net in changed_nets(netlist, edits)]
        high = [net for net, layer in wiring if layer > LOW_LAYER]
        results.append((f"changed nets wired on M1 to M{LOW_LAYER} only", not high,
                        f"{len(wiring)} nets, {len(high)} above" + (f": {' '.join(high)}" if high else "")))

    sources = [args.netlist, args.layout, args.spares]
    command = "python3 scripts/metal_patch.py" + (" --low-nets" if args.low_nets else "")
    write_patch(args.out, gates, edits, plan.findings, results, sources, command, wiring,
                list(zip(timing_edits, timing_notes)))
    for label, net, how in plan.findings:
        print(f"found {net}: {label}, {how}")
    for gate in gates:
        print(f"gate {gate['output']}: {gate['kind']} on {gate['spare']['name']}, {gate['distance']:.2f} um")
    for note in timing_notes:
        print(f"timing edit: {note}")
    for label, equal, how in results:
        print(f"{'pass' if equal else 'FAIL'} {label}: {how}")
    print(f"{len(edits)} edits written to {args.out}")
    if not all(equal for _, equal, _ in results):
        sys.exit(1)


if __name__ == "__main__":
    main()

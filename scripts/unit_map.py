#!/usr/bin/env python3
# ============================================================================
# unit_map.py
# Design unit of every cell of a flat netlist
# ============================================================================
"""Assign every cell of a flat gate-level netlist or DEF to a design unit.

Registers, clock gates and macros take their unit from their own names. A
combinational cell belongs to the unit holding most of the distinct registers,
clock gates, macros and output ports in its forward cone, and a tie goes to
the deepest unit common to the tied ones.

An output port counts for the unit of the registers that drive it. A cell
whose cone reaches a clock pin belongs to the clock tree, unless it carries a
constant. Fill, decap and antenna cells are counted apart, and a cell whose
cone reaches no endpoint is left unattributed.
"""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

CLOCK_TREE = "clock tree"
UNATTRIBUTED = "unattributed"
TOP = "top"

# Unit of a hierarchical path, by the first pattern that matches its start
UNIT_PATTERNS = [re.compile(pattern + r"(?=\.|$)") for pattern in (
    r"u_lane\d+\.g_mult\[\d+\]\.u_mult",
    r"u_lane\d+\.u_jacobian\.u_pack",
    r"u_lane\d+\.u_\w+",
    r"u_\w+",
)]

PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")

# Rows of the size table, each unit with its own value store
LANE_UNITS = [
    ("sequencer", "sequencer and select replicas"),
    ("fetch", "fetch and operand records"),
    ("transform", "transform"),
    ("reciprocal", "reciprocal"),
    ("projection", "projection"),
    ("weight", "weight"),
    ("jacobian", "Jacobian"),
    ("jacobian.u_pack", "block packing"),
]
CENTRE_UNITS = [
    ("u_dispatcher", "Dispatcher"),
    ("u_bank_arbiter", "Bank arbiter"),
    ("u_camera_regs", "Camera registers"),
    ("u_output_queue", "Output queue"),
    ("u_fifo_read", "FIFO read"),
    ("u_host_port", "Host port, compute side"),
    ("u_reset_control", "Reset control"),
]
FABRIC_UNITS = [
    ("u_ahb_slave", "AHB slave"),
    ("u_fifo_write", "FIFO write"),
]
MEMORY_UNITS = ["u_pose0", "u_pose1", "u_lmk0", "u_lmk1", "u_fifo_lo", "u_fifo_hi"]
LANES = 2


class UnitMapError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.lstrip("\\"))


def unit_of(name):
    path = name.rsplit(".", 1)[0] if "." in name else ""
    if not path:
        return TOP
    for pattern in UNIT_PATTERNS:
        match = pattern.match(path)
        if match:
            return match.group(0)
    return path.split(".")[0]


def base_pin(pin):
    return pin.split("[", 1)[0]


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.clocks = set()
        self.sequential = False
        self.flop = False
        self.lef_class = None
        self.lef_size = None

    @property
    def kind(self):
        if self.lef_class == "BLOCK":
            return "macro"
        if self.lef_class and self.lef_class.startswith(PHYSICAL_CLASSES):
            return "physical"
        if "output" not in self.directions.values():
            return "physical"
        return "sequential" if self.sequential else "logic"

    def cell_area(self):
        # Macros by their LEF outline, standard cells by their Liberty area
        if self.lef_class == "BLOCK" and self.lef_size:
            return self.lef_size[0] * self.lef_size[1]
        if self.area is not None:
            return self.area
        if self.lef_size:
            return self.lef_size[0] * self.lef_size[1]
        raise UnitMapError("no area for cell %s" % self.name)


LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"}


def read_liberty(path, masters):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    stack = []
    master = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = match.group(1)
            argument = match.group(2).strip().strip('"').strip()
            stack.append((group, pin))
            if group == "cell":
                master = masters.setdefault(argument, Master(argument))
            elif master and group in ("pin", "bus", "bundle"):
                pin = base_pin(argument)
            elif master and group in SEQUENTIAL_GROUPS:
                master.sequential = True
                master.flop = master.flop or group in ("ff", "ff_bank")
        elif match.group(3):
            if stack:
                group, pin = stack.pop()
                if group == "cell":
                    master = None
        elif master:
            key = match.group(4)
            value = match.group(5).strip().strip('"').strip()
            if key == "area" and stack and stack[-1][0] == "cell":
                master.area = float(value)
            elif key == "direction" and pin:
                master.directions.setdefault(pin, value)
            elif key == "clock" and pin and value == "true":
                master.clocks.add(pin)
            elif key == "clock_gating_integrated_cell":
                master.sequential = True


def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.lef_class = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                master.lef_size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = base_pin(words[1])
            elif words[0] == "DIRECTION" and pin:
                master.directions.setdefault(pin, words[1].lower())
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None


def load_library(liberty_files, lef_files):
    masters = {}
    for path in liberty_files:
        read_liberty(path, masters)
    for path in lef_files:
        read_lef(path, masters)
    return masters


# ----------------------------------------------------------------------------
# Netlist readers
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, source):
        self.source = source
        self.names = []
        self.masters = []
        self.connections = []
        self.ports = {}
        self.port_nets = defaultdict(list)

    def add(self, name, master, connections):
        self.names.append(name)
        self.masters.append(master)
        self.connections.append(connections)


VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
VERILOG_PIN = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\((.*?)\)\s*(?=,|$)", re.S)
VERILOG_NET = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}


def verilog_nets(expression):
    nets = []
    for match in VERILOG_NET.finditer(expression):
        if match.group(1):
            nets.append(match.group(1))
        elif match.group(2):
            name, first, last = match.group(2), match.group(3), match.group(4)
            if first is None:
                nets.append(name)
            elif last is None:
                nets.append("%s[%s]" % (name, first))
            else:
                step = 1 if int(last) >= int(first) else -1
                nets.extend("%s[%d]" % (name, bit) for bit in range(int(first), int(last) + step, step))
        else:
            nets.append(None)
    return nets


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise UnitMapError("%s: a flat netlist of one module is expected" % path)
    netlist = Netlist(path)

    # Ports, by bit
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", text, re.M):
        direction, first, last, names = match.groups()
        for name in (item.strip().lstrip("\\") for item in names.split(",")):
            if first is None:
                bits = [name]
            else:
                low, high = sorted((int(first), int(last)))
                bits = ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
            for bit in bits:
                netlist.ports[bit] = direction
                netlist.port_nets[bit].append(bit)

    # Single-bit assigns join two nets into one
    alias = {}
    for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M | re.S):
        left, right = verilog_nets(match.group(1)), verilog_nets(match.group(2))
        if len(left) != 1 or len(right) != 1:
            raise UnitMapError("%s: unsupported assign %s" % (path, match.group(0).strip()))
        if left[0] and right[0]:
            alias[left[0]] = right[0]

    def resolve(net):
        seen = 0
        while net in alias and seen < 64:
            net = alias[net]
            seen += 1
        return net

    for net in list(alias):
        if net in netlist.ports or resolve(net) in netlist.ports:
            for port in (net, resolve(net)):
                if port in netlist.ports:
                    netlist.port_nets[port] = [resolve(port)]

    for match in VERILOG_INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in VERILOG_KEYWORDS:
            continue
        connections = []
        for pin, expression in VERILOG_PIN.findall(body):
            for net in verilog_nets(expression):
                if net is not None:
                    connections.append((pin, resolve(net)))
        netlist.add(unescape(name), master, connections)
    return netlist


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist(path)

    def section(keyword):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
        if not match:
            raise UnitMapError("%s has no %s section" % (path, keyword))
        return match.group(1)

    index = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section("COMPONENTS"), re.M):
        name = unescape(match.group(1))
        index[name] = len(netlist.names)
        netlist.add(name, match.group(2), [])

    for match in re.finditer(r"^\s*-\s+(\S+)([^;]*)", section("PINS"), re.M):
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", match.group(2))
        netlist.ports[unescape(match.group(1))] = direction.group(1).lower() if direction else "input"

    for match in re.finditer(r"^\s*-\s+(\S+)([^+;]*)", section("NETS"), re.M):
        net = unescape(match.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if instance == "PIN":
                netlist.port_nets[unescape(pin)].append(net)
                continue
            number = index.get(unescape(instance))
            if number is None:
                raise UnitMapError("%s: net %s names unknown instance %s" % (path, net, instance))
            netlist.connections[number].append((unescape(pin), net))
    return netlist


def read_netlist(path):
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path)


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def common_unit(units):
    parts = [unit.split(".") for unit in units]
    shared = []
    for level in zip(*parts):
        if len(set(level)) != 1:
            break
        shared.append(level[0])
    return ".".join(shared) if shared else TOP


class Attribution:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.units = [None] * len(netlist.names)
        self.kinds = [None] * len(netlist.names)
        self.loops = 0
        self.mixed = 0
        self.ties = 0

    def counts(self):
        return Counter(unit for unit, kind in zip(self.units, self.kinds) if kind != "physical")

    def physical(self):
        return Counter(self.netlist.masters[number] for number, kind in enumerate(self.kinds) if kind == "physical")


def attribute(netlist, masters):
    result = Attribution(netlist, masters)
    count = len(netlist.names)

    # Pin directions and net tables
    net_ids = {}
    drivers = {}
    sinks = defaultdict(list)
    outputs = [[] for _ in range(count)]
    inputs = [[] for _ in range(count)]
    for number in range(count):
        master = masters.get(netlist.masters[number])
        if master is None:
            raise UnitMapError("cell %s of %s is in no Liberty or LEF file" % (netlist.masters[number], netlist.names[number]))
        result.kinds[number] = master.kind
        for pin, net in netlist.connections[number]:
            net = net_ids.setdefault(net, len(net_ids))
            direction = master.directions.get(base_pin(pin))
            if direction is None:
                raise UnitMapError("pin %s of cell %s has no direction" % (pin, master.name))
            if direction == "output":
                outputs[number].append(net)
                drivers[net] = number
            else:
                sinks[net].append((number, base_pin(pin) in master.clocks))
                inputs[number].append(net)
    kinds = result.kinds

    # Named cells keep the unit of their own name
    for number in range(count):
        if kinds[number] in ("sequential", "macro"):
            result.units[number] = unit_of(netlist.names[number])

    # An output port counts for the units of the registers that drive it
    port_sinks = defaultdict(list)
    port_units = {}
    for port, direction in netlist.ports.items():
        if direction != "output":
            continue
        found = Counter()
        seen = set()
        pending = [net_ids[net] for net in netlist.port_nets.get(port, []) if net in net_ids]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            if kinds[driver] == "logic":
                pending.extend(inputs[driver])
            elif result.units[driver]:
                found[result.units[driver]] += 1
        if found:
            port_units[port] = found.most_common(1)[0][0]
            for net in netlist.port_nets[port]:
                if net in net_ids:
                    port_sinks[net_ids[net]].append(port)

    # Endpoint bits are grouped by unit, so a unit's endpoints form one run
    endpoints = [(result.units[number], number) for number in range(count) if result.units[number]]
    endpoints += [(unit, port) for port, unit in port_units.items()]
    endpoints.sort(key=lambda item: (item[0], str(item[1])))
    unit_ids = {}
    unit_runs = []
    bit_of = {}
    for position, (unit, key) in enumerate(endpoints):
        if unit not in unit_ids:
            unit_ids[unit] = len(unit_runs)
            unit_runs.append([unit, position, 0])
        unit_runs[unit_ids[unit]][2] += 1
        bit_of[key] = position

    # Tie cells and logic fed only by them carry constants, which reach the
    # macros' test clock pins but are no part of the clock tree.
    constant = [kinds[number] == "logic" and not inputs[number] for number in range(count)]
    waiting = [len(inputs[number]) for number in range(count)]
    pending = [number for number in range(count) if constant[number]]
    while pending:
        number = pending.pop()
        for net in outputs[number]:
            for sink, _ in sinks[net]:
                if kinds[sink] == "logic" and not constant[sink]:
                    waiting[sink] -= 1
                    if waiting[sink] == 0:
                        constant[sink] = True
                        pending.append(sink)

    # Forward cones, each cell after every cell it feeds
    cones = [0] * count
    unit_sets = [0] * count
    clocked = [False] * count
    state = bytearray(count)
    for root in range(count):
        if kinds[root] != "logic" or state[root]:
            continue
        stack = [root]
        while stack:
            number = stack[-1]
            if state[number] == 0:
                state[number] = 1
                for net in outputs[number]:
                    for sink, _ in sinks[net]:
                        if kinds[sink] == "logic":
                            if state[sink] == 0:
                                stack.append(sink)
                            elif state[sink] == 1:
                                result.loops += 1
                continue
            stack.pop()
            if state[number] == 2:
                continue
            cone = 0
            members = 0
            clock = False
            for net in outputs[number]:
                for sink, is_clock in sinks[net]:
                    kind = kinds[sink]
                    if kind == "logic":
                        cone |= cones[sink]
                        members |= unit_sets[sink]
                        clock = clock or clocked[sink]
                    elif kind in ("sequential", "macro"):
                        if is_clock and not constant[number]:
                            clock = True
                        else:
                            cone |= 1 << bit_of[sink]
                            members |= 1 << unit_ids[result.units[sink]]
                for port in port_sinks.get(net, ()):
                    cone |= 1 << bit_of[port]
                    members |= 1 << unit_ids[port_units[port]]
            cones[number] = cone
            unit_sets[number] = members
            clocked[number] = clock
            state[number] = 2

    # Plurality of the endpoints in the cone
    for number in range(count):
        if kinds[number] != "logic":
            continue
        if clocked[number]:
            result.units[number] = CLOCK_TREE
            result.mixed += cones[number] != 0
            continue
        members = unit_sets[number]
        if not members:
            result.units[number] = UNATTRIBUTED
        elif members & (members - 1) == 0:
            result.units[number] = unit_runs[members.bit_length() - 1][0]
        else:
            cone = cones[number]
            tally = {}
            for identity in range(members.bit_length()):
                if members >> identity & 1:
                    unit, start, size = unit_runs[identity]
                    tally[unit] = ((cone >> start) & ((1 << size) - 1)).bit_count()
            best = max(tally.values())
            leaders = [unit for unit, value in tally.items() if value == best]
            if len(leaders) > 1:
                result.ties += 1
            result.units[number] = leaders[0] if len(leaders) == 1 else common_unit(leaders)
    return result


# ----------------------------------------------------------------------------
# Size table
# ----------------------------------------------------------------------------

def table_rows(multipliers):
    """Sections of the table, each a subtotal label or None and its rows."""
    rows = []
    for lane in range(LANES):
        prefix = "u_lane%d" % lane
        section = []
        for index in range(multipliers):
            section.append(("Lane %d multiplier %d" % (lane, index), ["%s.g_mult[%d].u_mult" % (prefix, index)]))
        for unit, label in LANE_UNITS:
            section.append(("Lane %d %s" % (lane, label), ["%s.u_%s" % (prefix, unit)]))
        section.append(("Lane %d, shared by units" % lane, [prefix]))
        rows.append(("Lane %d total" % lane, section))
    rows.append(("Centre column total", [(label, [unit]) for unit, label in CENTRE_UNITS]))
    rows.append(("Fabric side total", [(label, [unit]) for unit, label in FABRIC_UNITS]))
    rows.append((None, [
        ("SRAM wrappers, %d" % len(MEMORY_UNITS), list(MEMORY_UNITS)),
        ("SRAM macros, %d" % len(MEMORY_UNITS), ["macro"]),
    ]))
    rows.append((None, [
        ("Shared by blocks", [TOP]),
        ("Clock tree", [CLOCK_TREE]),
        ("Unattributed", [UNATTRIBUTED]),
    ]))
    return rows


def required_units(multipliers):
    units = []
    for lane in range(LANES):
        units += ["u_lane%d.g_mult[%d].u_mult" % (lane, index) for index in range(multipliers)]
        units += ["u_lane%d.u_%s" % (lane, unit) for unit, _ in LANE_UNITS]
    units += [unit for unit, _ in CENTRE_UNITS + FABRIC_UNITS] + MEMORY_UNITS
    return units


def size_table(result, multipliers):
    """Size rows of the units, or FAIL lines when the design does not fit them."""
    netlist = result.netlist
    sizes = defaultdict(lambda: [0, 0, 0.0])
    total = [0, 0, 0.0]
    named = Counter()
    for number, unit in enumerate(result.units):
        kind = result.kinds[number]
        if kind == "physical":
            continue
        master = result.masters[netlist.masters[number]]
        key = "macro" if kind == "macro" else unit
        if kind in ("sequential", "macro"):
            named[unit] += 1
        area = master.cell_area()
        flop = 1 if master.flop and kind == "sequential" else 0
        for figures in (sizes[key], total):
            figures[0] += 1
            figures[1] += flop
            figures[2] += area

    failures = []
    for unit in required_units(multipliers):
        if not named[unit]:
            failures.append("FAIL unit-map: unit %s holds no register, clock gate or macro" % unit)

    # Rows of shared, clock and unattributed cells are left out when empty
    optional = {TOP, CLOCK_TREE, UNATTRIBUTED} | {"u_lane%d" % lane for lane in range(LANES)}
    lines = []
    covered = set()
    summed = [0, 0, 0.0]
    for subtotal, section in table_rows(multipliers):
        section_sum = [0, 0, 0.0]
        for label, units in section:
            figures = [0, 0, 0.0]
            for unit in units:
                covered.add(unit)
                for position in range(3):
                    figures[position] += sizes[unit][position] if unit in sizes else 0
            if figures[0] == 0 and units[0] in optional:
                continue
            lines.append((label, figures))
            for position in range(3):
                section_sum[position] += figures[position]
                summed[position] += figures[position]
        if subtotal:
            lines.append((subtotal, section_sum))

    stray = sorted(unit for unit in sizes if unit not in covered)
    if summed[0] != total[0] or summed[1] != total[1] or abs(summed[2] - total[2]) > 0.01:
        failures.append("FAIL unit-map: rows hold %d cells, %d flops, %.2f um2 of the netlist's %d cells, %d flops, %.2f um2 (units without a row: %s)"
                        % (summed[0], summed[1], summed[2], total[0], total[1], total[2], ", ".join(stray) or "none"))
    lines.append(("Total", total))
    return lines, failures


def format_table(lines, source):
    head = ("Unit", "Cells", "Flops", "Area (um2)")
    cells = [(label, "{:,}".format(figures[0]), "{:,}".format(figures[1]), "{:,.0f}".format(figures[2]))
             for label, figures in lines]
    widths = [max(len(row[column]) for row in cells + [head]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)

    def row(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    out = [".. Generated by scripts/unit_map.py from %s" % source, "", rule, row(head), rule]
    out += [row(values) for values in cells]
    out.append(rule)
    return "\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

def summary(result):
    counts = result.counts()
    blocks = Counter()
    for unit, number in counts.items():
        blocks[unit.split(".")[0]] += number
    lines = ["unit-map: %d cells, %d physical-only cells counted apart" % (sum(counts.values()), sum(result.physical().values()))]
    for block, number in sorted(blocks.items()):
        lines.append("  %-24s %8d" % (block, number))
    lines.append("unit-map: %d unattributed, %d in the clock tree (%d of them also feed data pins), %d ties, %d loop edges"
                 % (counts[UNATTRIBUTED], counts[CLOCK_TREE], result.mixed, result.ties, result.loops))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", help="flat Verilog netlist or DEF")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--multipliers", type=int, default=4)
    parser.add_argument("--table", action="store_true", help="write the size table of the units")
    parser.add_argument("--out", help="table file, else standard output")
    parser.add_argument("--cells", help="file of every cell and its unit")
    args = parser.parse_args()

    start = time.time()
    try:
        masters = load_library(args.liberty, args.lef)
        netlist = read_netlist(args.netlist)
        result = attribute(netlist, masters)
    except UnitMapError as error:
        print("FAIL unit-map: %s" % error)
        return 1
    print(summary(result), file=sys.stderr)

    if args.cells:
        with open(args.cells, "w") as handle:
            for name, master, unit, kind in zip(netlist.names, netlist.masters, result.units, result.kinds):
                handle.write("%s %s %s\n" % (name, master, unit if kind != "physical" else "physical"))

    status = 0
    if args.table:
        try:
            lines, failures = size_table(result, args.multipliers)
        except UnitMapError as error:
            lines, failures = [], ["FAIL unit-map: %s" % error]
        for failure in failures:
            print(failure)
        if failures:
            status = 1
        else:
            text = format_table(lines, os.path.relpath(args.netlist))
            if args.out:
                with open(args.out, "w") as handle:
                    handle.write(text)
            else:
                sys.stdout.write(text)
    print("unit-map: %.1f s" % (time.time() - start), file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())

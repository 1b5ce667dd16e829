#!/usr/bin/env python3
# ============================================================================
# tree_cells.py
# Clock tree cells of a layout by what each does
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
try:
    import unit_map
    from power_breakdown import format_table, gating_cells
except ImportError as error:
    print("FAIL tree-cells: no unit map (%s)" % error)
    sys.exit(1)

ROOT = "root"
SINK_KINDS = ("register", "macro", "gate")

# Classes in the order of the tables
LEAF = "cluster leaf"
UPPER = "upper level"
REPEATER = "repeater, long wire"
STRING = "string, delay only"
SINGLE = "single sink, delay only"
CLASSES = (LEAF, UPPER, REPEATER, STRING, SINGLE)
DELAY_ONLY = (STRING, SINGLE)


class TreeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

def pin_capacitance(liberty_files):
    """Input capacitance of each (cell, pin) of the Liberty files, in pF."""
    capacitance = {}
    for path in liberty_files:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = pin = None
        for match in unit_map.LIBERTY_TOKEN.finditer(text):
            if match.group(1):
                group = match.group(1)
                argument = match.group(2).strip().strip('"').strip()
                stack.append((group, cell, pin))
                if group == "cell":
                    cell = argument
                elif cell and group in ("pin", "bus"):
                    pin = unit_map.base_pin(argument)
            elif match.group(3):
                if stack:
                    _, cell, pin = stack.pop()
            elif cell and pin and match.group(4) == "capacitance" and stack and stack[-1][0] == "pin":
                capacitance.setdefault((cell, pin), float(match.group(5).strip().strip('"')))
    return capacitance


def is_repeater(master):
    pins = Counter(direction for direction in master.directions.values() if direction in ("input", "output"))
    return master.kind == "logic" and pins["input"] == 1 and pins["output"] == 1


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000.0
        self.cells = {}
        self.ports = {}
        self.port_nets = {}
        self.nets = {}
        self.routed = {}
        self.pins_of = defaultdict(dict)


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def section(text, keyword, path):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
    if not match:
        raise TreeError("%s has no %s section" % (path, keyword))
    return match.group(1)


def wire_length(routing):
    """Length in DEF units of the wires of a ROUTED statement."""
    length = 0
    for path in re.split(r"\bNEW\b", routing):
        path = re.sub(r"RECT\s*\([^)]*\)", "", path)
        last = None
        for x, y in POINT.findall(path):
            if last is None:
                last = (int(x), int(y))
                continue
            here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            length += abs(here[0] - last[0]) + abs(here[1] - last[1])
            last = here
    return length


def read_layout(path):
    if not os.path.isfile(path):
        raise TreeError("no layout %s" % path)
    with open(path) as handle:
        text = handle.read()
    layout = Layout(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        layout.dbu = float(units.group(1))

    for statement in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        placed = PLACEMENT.search(statement)
        location = (int(placed.group(1)), int(placed.group(2))) if placed else None
        layout.cells[unit_map.unescape(match.group(1))] = (match.group(2), location)

    for statement in section(text, "PINS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s*NET\s+(\S+)", statement)
        if not match:
            continue
        placed = PLACEMENT.search(statement)
        name = unit_map.unescape(match.group(1))
        layout.ports[name] = (int(placed.group(1)), int(placed.group(2))) if placed else None
        layout.port_nets[name] = unit_map.unescape(match.group(2))

    for statement in section(text, "NETS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)([^+]*)(.*)", statement, re.S)
        if not match:
            continue
        net = unit_map.unescape(match.group(1))
        members = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if instance == "PIN":
                members.append((None, unit_map.unescape(pin)))
                continue
            name = unit_map.unescape(instance)
            if name not in layout.cells:
                raise TreeError("%s: net %s names unknown instance %s" % (path, net, instance))
            members.append((name, unit_map.unescape(pin)))
            layout.pins_of[name][unit_map.unescape(pin)] = net
        layout.nets[net] = members
        routing = re.search(r"\+\s*ROUTED\b(.*)", match.group(3), re.S)
        if routing:
            layout.routed[net] = wire_length(routing.group(1))
    return layout


def spanning_length(points):
    """Rectilinear minimum spanning tree over the points, as Prim builds it."""
    if len(points) < 2:
        return 0
    best = [math.inf] * len(points)
    done = [False] * len(points)
    best[0] = 0
    total = 0
    for _ in points:
        index = min((value, number) for number, value in enumerate(best) if not done[number])[1]
        done[index] = True
        total += best[index]
        for other, point in enumerate(points):
            if not done[other]:
                distance = abs(point[0] - points[index][0]) + abs(point[1] - points[index][1])
                if distance < best[other]:
                    best[other] = distance
    return total


# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

class Node:
    """The port, a tree cell, a clock gate or a sink of one clock."""

    def __init__(self, name, master, kind, domain, parent, level, depth):
        self.name = name
        self.master = master
        self.kind = kind
        self.domain = domain
        self.parent = parent
        self.level = level
        self.depth = depth
        self.net = None
        self.below = domain
        self.loads = []
        self.wire_um = 0.0
        self.load_pf = 0.0
        self.span_um = 0.0
        self.label = None


class Tree:
    def __init__(self, clock):
        self.clock = clock
        self.nodes = {}
        self.estimated = 0
        self.others = []


def centre(layout, masters, name):
    master, location = layout.cells[name]
    size = masters[master].lef_size or (0.0, 0.0)
    if location is None:
        return None
    return (location[0] + size[0] * layout.dbu / 2, location[1] + size[1] * layout.dbu / 2)


def net_length(layout, masters, net):
    """Routed length of a net in microns, else its spanning length and True."""
    if net in layout.routed:
        return layout.routed[net] / layout.dbu, False
    points = []
    for name, pin in layout.nets[net]:
        point = layout.ports.get(pin) if name is None else centre(layout, masters, name)
        if point is not None:
            points.append(point)
    return spanning_length(points) / layout.dbu, True


def walk(layout, masters, gates, capacitance, clock):
    if clock not in layout.port_nets:
        raise TreeError("%s has no port %s" % (layout.path, clock))
    tree = Tree(clock)
    root = Node(clock, "port", "port", ROOT, None, 0, 0)
    root.net = layout.port_nets[clock]
    pending = [root]
    while pending:
        node = pending.pop()
        net = node.net
        if net not in layout.nets:
            raise TreeError("net %s of %s is not in the layout" % (net, node.name))
        node.wire_um, estimated = net_length(layout, masters, net)
        tree.estimated += estimated
        points = []
        for name, pin in layout.nets[net]:
            if name is None:
                continue
            master = masters.get(layout.cells[name][0])
            if master is None:
                raise TreeError("cell %s of %s is in no Liberty or LEF file" % (layout.cells[name][0], name))
            direction = master.directions.get(unit_map.base_pin(pin))
            if direction == "output":
                continue
            node.load_pf += capacitance.get((master.name, unit_map.base_pin(pin)), 0.0)
            if master.kind == "physical":
                continue
            if name in tree.nodes:
                raise TreeError("%s is reached twice from %s" % (name, clock))
            is_clock = unit_map.base_pin(pin) in master.clocks
            if is_clock and master.name in gates:
                kind = "gate"
            elif is_clock and master.kind == "macro":
                kind = "macro"
            elif is_clock and master.kind == "sequential":
                kind = "register"
            elif is_repeater(master):
                kind = "tree"
            else:
                tree.others.append("%s/%s" % (name, pin))
                continue
            node.loads.append((kind, name))
            points.append(centre(layout, masters, name))
            if kind in ("tree", "gate"):
                child = Node(name, master.name, kind, node.below, node, node.level + 1, node.depth + 1)
                if kind == "gate":
                    child.below = name
                    child.depth = 0
                outputs = [net for pin_name, net in layout.pins_of[name].items()
                           if master.directions.get(unit_map.base_pin(pin_name)) == "output"]
                if len(outputs) != 1:
                    raise TreeError("%s %s drives %d nets" % (kind, name, len(outputs)))
                child.net = outputs[0]
                tree.nodes[name] = child
                pending.append(child)
            else:
                tree.nodes[name] = Node(name, master.name, kind, node.below, node, node.level + 1, node.depth + 1)
        points = [point for point in points if point is not None]
        if points:
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            node.span_um = (max(xs) - min(xs) + max(ys) - min(ys)) / layout.dbu
    return tree


def classify(tree, repeater_um):
    """Class of each tree cell by its loads; cells that drive nothing are faults."""
    faults = []
    for node in tree.nodes.values():
        if node.kind != "tree":
            continue
        loads = [kind for kind, _ in node.loads]
        if not loads:
            faults.append("tree cell %s drives no sink or tree cell" % node.name)
        elif len(loads) == 1 and node.wire_um >= repeater_um:
            node.label = REPEATER
        elif len(loads) == 1:
            node.label = STRING if loads[0] == "tree" else SINGLE
        elif "tree" in loads:
            node.label = UPPER
        else:
            node.label = LEAF
    return faults


def minimal_cells(sinks, fanout):
    """Buffers that a tree of the given fanout needs below a driver of that fanout."""
    cells = 0
    while sinks > fanout:
        sinks = math.ceil(sinks / fanout)
        cells += sinks
    return cells


def string_runs(tree):
    """Runs of fanout-1 cells: (cells, starts at a gate or the port, ends on a sink)."""
    single = DELAY_ONLY + (REPEATER,)
    runs = []
    for node in tree.nodes.values():
        if node.label not in single or (node.parent.kind == "tree" and node.parent.label in single):
            continue
        length, here = 1, node
        while here.loads[0][0] == "tree" and tree.nodes[here.loads[0][1]].label in single:
            here = tree.nodes[here.loads[0][1]]
            length += 1
        runs.append((length, node.parent.kind in ("gate", "port"), here.loads[0][0] != "tree"))
    return runs


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def read_power(path):
    if not os.path.isfile(path):
        raise TreeError("no power table %s" % path)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "total_w"):
            if column not in header:
                raise TreeError("table %s lacks column %s" % (path, column))
        name, total = header.index("instance"), header.index("total_w")
        table = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                table[fields[name]] = (float(fields[total]),)
            except (IndexError, ValueError):
                raise TreeError("table %s line %d is malformed" % (path, number))
    return table


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def count(value):
    return "{:,}".format(int(value))


def mw(value):
    return "%.3f" % (value * 1e3)


class Summary:
    """Sums of one group of tree cells."""

    def __init__(self):
        self.cells = 0
        self.wire_um = 0.0
        self.net_pf = 0.0
        self.power_w = 0.0

    def add(self, node, power, wire_pf):
        self.cells += 1
        self.wire_um += node.wire_um
        self.net_pf += net_pf(node, wire_pf)
        if power is not None:
            self.power_w += power[0]


def net_pf(node, wire_pf):
    return node.load_pf + node.wire_um * wire_pf


def behind(node):
    return node.domain != ROOT


def report(tree, args, table):
    nodes = list(tree.nodes.values())
    cells = [node for node in nodes if node.kind == "tree"]
    gates = [node for node in nodes if node.kind == "gate"]
    wire_pf = args.wire_cap * 1e-3
    watts = args.supply ** 2 / (dict(args.clock)[tree.clock] * 1e-9) * 1e-12
    with_power = table is not None
    out = []

    # Totals
    sinks = Counter(node.kind for node in nodes if node.kind in SINK_KINDS)
    gated = sum(1 for node in nodes if node.kind == "register" and behind(node))
    out.append("tree-cells: %s: %s tree cells, %s clock gates, %s registers (%s behind gates), %s macro clock pins"
               % (tree.clock, count(len(cells)), count(len(gates)), count(sinks["register"]), count(gated),
                  count(sinks["macro"])))
    gate_sinks = Counter(node.domain for node in nodes if node.kind in SINK_KINDS and behind(node))
    minimal = sum(minimal_cells(gate_sinks[node.name], args.fanout) for node in gates)
    out.append("tree-cells: %s: %s tree cells behind gates, where a fanout-%d tree below each gate needs %s; "
               "%s up to the gates" % (tree.clock, count(sum(behind(node) for node in cells)), args.fanout,
                                       count(minimal), count(sum(not behind(node) for node in cells))))
    if tree.estimated:
        out.append("tree-cells: %s: %d of its nets are unrouted, their wire is a spanning estimate"
                   % (tree.clock, tree.estimated))
    out.append("")

    # By class
    sums = defaultdict(Summary)
    for node in cells:
        figures = table[node.name] if with_power else None
        sums[(node.label, behind(node))].add(node, figures, wire_pf)
        sums[("total", behind(node))].add(node, figures, wire_pf)
    for node in gates:
        sums[("clock gates", True)].add(node, table[node.name] if with_power else None, wire_pf)
    rows = []
    for label in CLASSES + ("total", "clock gates"):
        up, down = sums[(label, False)], sums[(label, True)]
        row = [label, count(up.cells), count(down.cells), count(up.cells + down.cells),
               "%.0f" % (up.wire_um + down.wire_um), "%.3f" % (up.net_pf + down.net_pf)]
        if with_power:
            row += [mw(up.power_w), mw(down.power_w)]
        rows.append(row)
    head = ["Class", "Up to gates", "Behind gates", "Cells", "Wire (um)", "Net load (pF)"]
    if with_power:
        head += ["Up to gates (mW)", "Behind gates (mW)"]
    out += ["Tree cells of %s by class" % tree.clock, "", format_table(head, rows), ""]

    # Fanout and level
    fanout = defaultdict(Counter)
    levels = defaultdict(Counter)
    for node in cells:
        fanout[min(len(node.loads), 9)][behind(node)] += 1
        levels[node.depth][behind(node)] += 1
    rows = [("%d" % value if value < 9 else "9 and more", count(fanout[value][False]), count(fanout[value][True]))
            for value in sorted(fanout)]
    out += ["Tree cells of %s by fanout" % tree.clock, "", format_table(("Fanout", "Up to gates", "Behind gates"), rows), ""]
    rows = [("%d" % depth, count(levels[depth][False]), count(levels[depth][True])) for depth in sorted(levels)]
    out += ["Tree cells of %s by level below their gate or the port" % tree.clock, "",
            format_table(("Level", "Up to gates", "Behind gates"), rows), ""]

    # Leaves, strings and stages
    for side, label in ((False, "up to the gates"), (True, "behind gates")):
        leaves = [node for node in cells if node.label == LEAF and behind(node) == side]
        if not leaves:
            continue
        spans = sorted(node.span_um for node in leaves)
        out.append("cluster leaves %s: %s, %.2f sinks each, sink span median %.1f um, %d of them wider than %.0f um"
                   % (label, count(len(leaves)), sum(len(node.loads) for node in leaves) / len(leaves),
                      spans[len(spans) // 2], sum(span > args.cluster_span for span in spans), args.cluster_span))
    runs = string_runs(tree)
    lengths = Counter(length for length, _, _ in runs)
    out.append("strings of fanout-1 cells: %d, %d cells; lengths %s; %d start at a gate or the port, %d end on a single sink"
               % (len(runs), sum(length for length, _, _ in runs),
                  ", ".join("%d x %d" % (number, length) for length, number in sorted(lengths.items())) or "none",
                  sum(first for _, first, _ in runs), sum(last for _, _, last in runs)))
    stages = Counter(node.level for node in nodes if node.kind == "register")
    out.append("register clock pins by stages from the port (tree cells and gates): %s"
               % ", ".join("%d: %s" % (level, count(number)) for level, number in sorted(stages.items())))
    out.append("")

    # By gate, gates of units that differ only in their indices folded
    groups = defaultdict(lambda: {"gates": 0, "registers": 0, "sinks": Counter(), "cells": Counter(),
                                  "depths": defaultdict(int), "net_pf": 0.0, "power_w": 0.0})
    for node in gates:
        group = groups[re.sub(r"\d+", "*", unit_map.unit_of(node.name))]
        group["gates"] += 1
        group["depths"][node.name] = 0
        group["net_pf"] += net_pf(node, wire_pf)
    for node in nodes:
        if not behind(node):
            continue
        group = groups[re.sub(r"\d+", "*", unit_map.unit_of(node.domain))]
        if node.kind in SINK_KINDS:
            group["sinks"][node.domain] += 1
            group["registers"] += node.kind == "register"
        elif node.kind == "tree":
            group["cells"][node.label] += 1
            group["depths"][node.domain] = max(group["depths"][node.domain], node.depth)
            group["net_pf"] += net_pf(node, wire_pf)
            group["power_w"] += table[node.name][0] if with_power else 0.0
    rows = []
    for unit, group in sorted(groups.items(), key=lambda item: -sum(item[1]["cells"].values())):
        total = sum(group["cells"].values())
        minimal = sum(minimal_cells(group["sinks"][gate], args.fanout) for gate in group["depths"])
        row = [unit, count(group["gates"]), count(group["registers"]), count(total),
               "%.2f" % (group["registers"] / total) if total else "n/a", count(minimal),
               count(group["cells"][LEAF]), count(group["cells"][UPPER]), count(group["cells"][REPEATER]),
               count(sum(group["cells"][label] for label in DELAY_ONLY)),
               "%d to %d" % (min(group["depths"].values()), max(group["depths"].values())), "%.3f" % group["net_pf"]]
        if with_power:
            row.append(mw(group["power_w"]))
        rows.append(row)
    head = ["Gates of", "Gates", "Registers", "Tree cells", "Registers a cell", "Fanout-%d tree" % args.fanout,
            "Leaves", "Upper", "Repeaters", "Delay only", "Levels", "Net load (pF)"]
    if with_power:
        head.append("Tree (mW)")
    if rows:
        out += ["Trees behind the clock gates of %s" % tree.clock, "", format_table(head, rows), ""]

    # Switching power of the nets at full activity
    up, down = sums[("total", False)], sums[("total", True)]
    gate_pf = sums[("clock gates", True)].net_pf
    out.append("tree-cells: %s: net load of the tree up to the gates %.3f pF (%.3f mW), of the gates and the trees "
               "behind them %.3f pF (%.3f mW), switching on every edge at %.2f V with %.3f fF/um of wire"
               % (tree.clock, up.net_pf, up.net_pf * watts * 1e3, down.net_pf + gate_pf,
                  (down.net_pf + gate_pf) * watts * 1e3, args.supply, args.wire_cap))
    if with_power:
        out.append("tree-cells: %s: sign-off power of the tree up to the gates %s mW, of the gates %s mW, "
                   "of the trees behind them %s mW" % (tree.clock, mw(up.power_w),
                                                        mw(sums[("clock gates", True)].power_w), mw(down.power_w)))
    out.append("")
    return "\n".join(out) + "\n"


def write_cells(path, trees):
    with open(path, "w") as handle:
        handle.write("\t".join(("clock", "instance", "cell", "kind", "class", "domain", "level", "depth",
                                "fanout", "sinks", "tree_loads", "wire_um", "span_um", "load_pf")) + "\n")
        for tree in trees:
            for node in tree.nodes.values():
                if node.kind not in ("tree", "gate"):
                    continue
                loads = Counter(kind for kind, _ in node.loads)
                handle.write("\t".join(str(value) for value in (
                    tree.clock, node.name, node.master, node.kind, node.label or "-", node.domain, node.level,
                    node.depth, len(node.loads), sum(loads[kind] for kind in SINK_KINDS), loads["tree"],
                    "%.1f" % node.wire_um, "%.1f" % node.span_um, "%.5f" % node.load_pf)) + "\n")


def write_gates(path, trees, table):
    with open(path, "w") as handle:
        handle.write("\t".join(("clock", "gate", "unit", "registers", "macros", "gates", "tree_cells",
                                "registers_per_cell", "levels", "leaves", "upper", "repeaters", "strings",
                                "single_sinks", "wire_um", "power_w")) + "\n")
        for tree in trees:
            rows = {}
            for node in tree.nodes.values():
                if node.kind == "gate":
                    rows[node.name] = {"sinks": Counter(), "cells": Counter(), "depth": 0,
                                       "wire_um": node.wire_um, "power_w": 0.0}
            for node in tree.nodes.values():
                if not behind(node):
                    continue
                row = rows[node.domain]
                if node.kind in SINK_KINDS:
                    row["sinks"][node.kind] += 1
                elif node.kind == "tree":
                    row["cells"][node.label] += 1
                    row["depth"] = max(row["depth"], node.depth)
                    row["wire_um"] += node.wire_um
                    row["power_w"] += table[node.name][0] if table is not None else 0.0
            for name, row in rows.items():
                cells = sum(row["cells"].values())
                handle.write("\t".join(str(value) for value in (
                    tree.clock, name, unit_map.unit_of(name), row["sinks"]["register"], row["sinks"]["macro"],
                    row["sinks"]["gate"], cells, "%.2f" % (row["sinks"]["register"] / cells) if cells else "-",
                    row["depth"]) + tuple(row["cells"][label] for label in CLASSES) +
                    ("%.1f" % row["wire_um"], "%.4g" % row["power_w"] if table is not None else "-")) + "\n")


def parse_clock(text):
    name, _, period = text.partition("=")
    try:
        return name, float(period)
    except ValueError:
        raise argparse.ArgumentTypeError("clock %s needs NAME=PERIOD_NS" % text)


def main():
    parser = argparse.ArgumentParser(description="Clock tree cells of a layout by what each does")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--clock", action="append", type=parse_clock, default=[], help="PORT=PERIOD_NS")
    parser.add_argument("--power", help="per-instance power table of sign-off")
    parser.add_argument("--fanout", type=int, default=8, help="fanout limit of the kit")
    parser.add_argument("--repeater-length", type=float, default=150.0,
                        help="microns of output wire above which a fanout-1 cell counts as a repeater")
    parser.add_argument("--cluster-span", type=float, default=60.0,
                        help="microns of sink span that a cluster leaf is allowed")
    # Wire capacitance fitted to sign-off's switching power of the ungated
    # tree cells of release 1.2 at the typical corner: 0.1376 fF/um on
    # clk_core and 0.1399 on clk_fabric
    parser.add_argument("--wire-cap", type=float, default=0.138, help="fF per micron")
    parser.add_argument("--supply", type=float, default=1.2, help="volts")
    parser.add_argument("--out", help="report file, else standard output")
    parser.add_argument("--cells", help="file of every tree cell and gate with its class")
    parser.add_argument("--gates", help="file of every clock gate with the tree behind it")
    args = parser.parse_args()
    if not args.clock:
        args.clock = [("clk_core", 7.5)]

    try:
        if not args.liberty or not args.lef:
            raise TreeError("the tree walk needs --liberty and --lef files")
        table = read_power(args.power) if args.power else None
        masters = unit_map.load_library(args.liberty, args.lef)
        gates = gating_cells(args.liberty)
        if not gates:
            raise TreeError("no clock-gating cell in the Liberty files")
        capacitance = pin_capacitance(args.liberty)
        layout = read_layout(args.def_file)
        texts, trees, faults = [], [], []
        for clock, _ in args.clock:
            tree = walk(layout, masters, gates, capacitance, clock)
            faults += classify(tree, args.repeater_length)
            trees.append(tree)
        for tree in trees:
            if tree.others:
                faults.append("%s reaches %d pins that are neither clock pins nor tree cells, first %s"
                              % (tree.clock, len(tree.others), tree.others[0]))
            missing = [node.name for node in tree.nodes.values() if node.kind in ("tree", "gate")
                       and table is not None and node.name not in table]
            if missing:
                faults.append("%s: %d tree cells and gates have no row in the power table, first %s"
                              % (tree.clock, len(missing), missing[0]))
        if faults:
            for fault in faults:
                print("FAIL tree-cells: %s" % fault)
            return 1
        for tree in trees:
            texts.append(report(tree, args, table))
    except (TreeError, OSError) as error:
        print("FAIL tree-cells: %s" % error)
        return 1

    text = "".join(texts)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print("".join(line + "\n" for line in text.splitlines() if line.startswith("tree-cells:")), end="")
    else:
        sys.stdout.write(text)
    if args.cells:
        write_cells(args.cells, trees)
    if args.gates:
        write_gates(args.gates, trees, table)
    return 0


if __name__ == "__main__":
    sys.exit(main())

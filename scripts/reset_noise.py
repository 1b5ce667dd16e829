#!/usr/bin/env python3
# ============================================================================
# reset_noise.py
# Coupling glitch estimate on the nets ahead of reset pins
# ============================================================================

import argparse
import heapq
import math
import re
import sys
from collections import defaultdict

RESET_PINS = ("RESET_B", "SET_B")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_][\w.]*)\s*\(([^(){};]*)\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
    r'|([A-Za-z_][\w.]*)\s*\(([^{};]*)\)\s*;')


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_liberty(path, library):
    """Adds the cells of one Liberty file to library."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = pin = timing = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, args, close, key, value, complex_key, complex_args = match.groups()
        if group:
            stack.append(group)
            name = args.strip().strip('"')
            if group == "cell":
                cell = library["cells"].setdefault(name, {"pins": {}, "sequential": False})
            elif group == "pin" and cell is not None:
                pin = cell["pins"].setdefault(name, {"direction": "", "capacitance": 0.0,
                                                     "function": "", "arcs": []})
            elif group == "timing" and pin is not None:
                timing = {}
                pin["arcs"].append(timing)
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
            elif group in ("rise_transition", "fall_transition") and timing is not None:
                timing[group] = {"index_1": [], "index_2": [], "values": []}
        elif close:
            if not stack:
                raise CheckError(f"unbalanced braces in Liberty {path}")
            ended = stack.pop()
            if ended == "cell":
                cell = None
            elif ended == "pin":
                pin = None
            elif ended == "timing":
                timing = None
        elif key:
            value = value.strip().strip('"')
            if len(stack) == 1 and key in ("nom_voltage", "slew_lower_threshold_pct_rise",
                                           "slew_upper_threshold_pct_rise"):
                library[key] = float(value)
            elif pin is not None and stack[-1] == "pin":
                if key == "direction":
                    pin["direction"] = value
                elif key == "capacitance":
                    pin["capacitance"] = float(value)
                elif key == "function":
                    pin["function"] = value
                elif key == "clock" and value == "true":
                    cell["sequential"] = True
        elif complex_key:
            if len(stack) == 1 and complex_key == "capacitive_load_unit":
                scale, unit = [part.strip().lower() for part in complex_args.split(",")]
                library["cap_unit_pf"] = float(scale) * {"pf": 1.0, "ff": 1e-3}[unit]
            elif timing is not None and stack[-1] in ("rise_transition", "fall_transition"):
                table = timing[stack[-1]]
                if complex_key in ("index_1", "index_2"):
                    table[complex_key] = numbers(complex_args)
                elif complex_key == "values":
                    table["values"] = [numbers(row) for row in re.findall(r'"([^"]*)"', complex_args)]
    if stack:
        raise CheckError(f"Liberty {path} ends inside a group")


def lookup(table, slew, load):
    """Bilinear interpolation, extrapolated beyond the table's edges."""
    slews, loads, values = table["index_1"], table["index_2"], table["values"]

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return max(0, len(axis) - 2)

    i = bracket(slews, slew)
    j = bracket(loads, load)
    if len(slews) == 1:
        row = values[0]
        return row[j] + (load - loads[j]) / (loads[j + 1] - loads[j]) * (row[j + 1] - row[j])
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = values[i][j] + tl * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + tl * (values[i + 1][j + 1] - values[i + 1][j])
    return low + ts * (high - low)


class Cells:
    def __init__(self, paths, tie_stand_in):
        self.library = {"cells": {}, "cap_unit_pf": 1.0}
        for path in paths:
            read_liberty(path, self.library)
        for key in ("nom_voltage", "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise"):
            if key not in self.library:
                raise CheckError(f"the Liberty gives no {key}")
        lower = self.library["slew_lower_threshold_pct_rise"]
        upper = self.library["slew_upper_threshold_pct_rise"]
        self.slew_share = (upper - lower) / 100.0
        self.rc_per_slew = math.log((100.0 - lower) / (100.0 - upper))
        self.tie_stand_in = tie_stand_in
        self.vdd = self.library["nom_voltage"]

    def cell(self, name):
        return self.library["cells"].get(name)

    def pin_cap_ff(self, cell_name, pin_name):
        cell = self.cell(cell_name)
        if cell is None or pin_name not in cell["pins"]:
            return 0.0
        return cell["pins"][pin_name]["capacitance"] * self.library["cap_unit_pf"] * 1e3

    def direction(self, cell_name, pin_name):
        cell = self.cell(cell_name)
        if cell is None or pin_name not in cell["pins"]:
            return ""
        return cell["pins"][pin_name]["direction"]

    def constant(self, cell_name):
        cell = self.cell(cell_name)
        return bool(cell) and all(pin["function"] in ("0", "1") for pin in cell["pins"].values()
                                  if pin["direction"] == "output") and \
            not any(pin["direction"] == "input" for pin in cell["pins"].values())

    def output_arcs(self, cell_name, pin_name):
        cell = self.cell(cell_name)
        if cell is None or pin_name not in cell["pins"]:
            raise CheckError(f"no pin {pin_name} of {cell_name} in the Liberty")
        return [arc for arc in cell["pins"][pin_name]["arcs"]
                if "rise_transition" in arc and "fall_transition" in arc]

    def holding_kohm(self, cell_name, pin_name):
        """Weaker of the pull-up and pull-down resistance, from the slope of
        the transition tables at the fastest input between the two lightest
        loads."""
        arcs = self.output_arcs(cell_name, pin_name)
        if not arcs:
            function = self.cell(cell_name)["pins"][pin_name]["function"]
            if function in ("0", "1") and self.cell(self.tie_stand_in):
                stand_in = self.cell(self.tie_stand_in)
                output = next(name for name, pin in stand_in["pins"].items() if pin["direction"] == "output")
                return self.holding_kohm(self.tie_stand_in, output)
            raise CheckError(f"no transition tables of {cell_name}/{pin_name} in the Liberty")
        worst = 0.0
        for arc in arcs:
            for kind in ("rise_transition", "fall_transition"):
                table = arc[kind]
                loads, row = table["index_2"], table["values"][0]
                slope = (row[1] - row[0]) / ((loads[1] - loads[0]) * self.library["cap_unit_pf"])
                worst = max(worst, slope / self.rc_per_slew)
        return worst

    def fastest_slew_ns(self, cell_name, pin_name, load_ff):
        arcs = self.output_arcs(cell_name, pin_name)
        if not arcs:
            return None
        load = load_ff * 1e-3 / self.library["cap_unit_pf"]
        fastest = None
        for arc in arcs:
            for kind in ("rise_transition", "fall_transition"):
                table = arc[kind]
                slew = max(lookup(table, table["index_1"][0], load), 1e-4)
                fastest = slew if fastest is None else min(fastest, slew)
        return fastest

    def lightest_slew_ns(self):
        fastest = None
        for cell in self.library["cells"].values():
            for pin in cell["pins"].values():
                for arc in pin["arcs"]:
                    for kind in ("rise_transition", "fall_transition"):
                        if kind in arc:
                            value = min(arc[kind]["values"][0])
                            fastest = value if fastest is None else min(fastest, value)
        return fastest


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


class Parasitics:
    def __init__(self, path, victims):
        self.nets = {}
        self.pin_net = {}
        self.victims = {}
        self.couplings = 0
        self.read(path, set(victims) if victims is not None else None)

    def read(self, path, wanted):
        names = {}
        cap_pf = res_kohm = None
        net = None
        section = ""
        try:
            source = open(path)
        except OSError as error:
            raise CheckError(f"cannot read SPEF {path}: {error.strerror}")

        def resolve(token):
            if token.startswith("*"):
                head, _, tail = token[1:].partition(":")
                head = names.get(head, head)
                return plain(head + (":" + tail if tail else ""))
            return plain(token)

        with source:
            for line in source:
                if not line.strip() or line.startswith("//"):
                    continue
                if line.startswith("*"):
                    words = line.split()
                    keyword = words[0]
                    if keyword == "*C_UNIT":
                        cap_pf = float(words[1]) * UNITS[words[2].upper()]
                    elif keyword == "*R_UNIT":
                        res_kohm = float(words[1]) * UNITS[words[2].upper()]
                    elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*INDUC"):
                        section = keyword
                    elif keyword == "*D_NET":
                        if cap_pf is None or res_kohm is None:
                            raise CheckError(f"SPEF {path} has no *C_UNIT or *R_UNIT before its nets")
                        name = resolve(words[1])
                        net = {"name": name, "total_ff": float(words[2]) * cap_pf * 1e3,
                               "driver": None, "loads": [], "pins": set()}
                        self.nets[name] = net
                        if wanted is None or name in wanted:
                            self.victims[name] = net
                            net["ground"] = defaultdict(float)
                            net["coupled"] = []
                            net["res"] = []
                        section = ""
                    elif keyword == "*END":
                        net = None
                        section = ""
                    elif section == "*NAME_MAP" and len(words) >= 2:
                        names[keyword[1:]] = words[1]
                    elif section == "*CONN" and net is not None and keyword in ("*I", "*P"):
                        pin = resolve(words[1])
                        direction = words[2]
                        cell = words[words.index("*D") + 1] if "*D" in words else ""
                        net["pins"].add(pin)
                        self.pin_net[pin] = net["name"]
                        port = keyword == "*P"
                        drives = (direction == "O") != port or direction == "B"
                        if drives and net["driver"] is None:
                            net["driver"] = (pin, cell, port)
                        elif not drives:
                            net["loads"].append((pin, cell))
                    continue
                if net is None or "ground" not in net:
                    continue
                words = line.split()
                if section == "*CAP":
                    if len(words) == 3:
                        net["ground"][resolve(words[1])] += float(words[2]) * cap_pf * 1e3
                    elif len(words) >= 4:
                        net["coupled"].append((resolve(words[1]), resolve(words[2]),
                                               float(words[3]) * cap_pf * 1e3))
                elif section == "*RES" and len(words) >= 4:
                    net["res"].append((resolve(words[1]), resolve(words[2]), float(words[3]) * res_kohm))
        if not self.nets:
            raise CheckError(f"SPEF {path} holds no *D_NET")
        for net in self.victims.values():
            self.couplings += sum(1 for _, _, value in net["coupled"] if value > 0)

    def on_net(self, net, node):
        if node in net["pins"]:
            return True
        head, _, tail = node.rpartition(":")
        return head == net["name"] and tail.isdigit() or node == net["name"]

    def aggressor_of(self, net, first, second):
        if self.on_net(net, first):
            other = second
        elif self.on_net(net, second):
            other = first
        else:
            return None
        if other in self.pin_net:
            return self.pin_net[other]
        head, _, tail = other.rpartition(":")
        if tail.isdigit() and head in self.nets:
            return head
        return other if other in self.nets else "?" + other

    def path_kohm(self, net):
        """Largest resistance from the driver to any node of the net."""
        if net["driver"] is None or not net["res"]:
            return 0.0
        graph = defaultdict(list)
        for first, second, value in net["res"]:
            graph[first].append((second, value))
            graph[second].append((first, value))
        start = net["driver"][0]
        distance = {start: 0.0}
        queue = [(0.0, start)]
        while queue:
            here, node = heapq.heappop(queue)
            if here > distance.get(node, math.inf):
                continue
            for other, value in graph[node]:
                if here + value < distance.get(other, math.inf):
                    distance[other] = here + value
                    heapq.heappush(queue, (here + value, other))
        return max(distance.values())


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.port_direction = {}
        self.connections = {}
        self.step = defaultdict(dict)
        self.dbu = None
        self.read_connections()

    def lines(self):
        try:
            return open(self.path)
        except OSError as error:
            raise CheckError(f"cannot read DEF {self.path}: {error.strerror}")

    def read_connections(self):
        section = ""
        net = None
        header = None
        with self.lines() as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    self.dbu = int(words[3])
                elif words[0] == "TRACKS" and "STEP" in words and "LAYER" in words:
                    self.step[words[words.index("LAYER") + 1]][words[1]] = int(words[words.index("STEP") + 1])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "END":
                    section = ""
                elif section == "COMPONENTS" and words[0] == "-":
                    self.masters[plain(words[1])] = words[2]
                elif section == "PINS":
                    if words[0] == "-":
                        net = plain(words[1])
                    if "DIRECTION" in words:
                        self.port_direction[net] = words[words.index("DIRECTION") + 1]
                elif section == "NETS":
                    if words[0] == "-":
                        net = plain(words[1])
                        self.connections[net] = []
                        header = " ".join(words[2:])
                    elif header is not None:
                        header += " " + line
                    if header is not None:
                        cut = re.search(r"(^|\s)[+;]", header)
                        if cut:
                            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header[:cut.start()]):
                                self.connections[net].append((plain(inst), plain(pin)))
                            header = None
        if self.dbu is None or not self.connections:
            raise CheckError(f"DEF {self.path} has no UNITS or no NETS")

    def wires(self, wanted):
        """Straight wire segments of the wanted nets: layer, fixed, low, high,
        axis (0 along x, 1 along y), in microns."""
        segments = defaultdict(list)
        section = ""
        net = None
        with self.lines() as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "NETS":
                    section = "NETS"
                    continue
                if section != "NETS":
                    continue
                if words[0] == "END":
                    break
                if words[0] == "-":
                    net = plain(words[1])
                    if net not in wanted:
                        net = None
                    continue
                if net is None:
                    continue
                if words[0] in ("+", "NEW") and len(words) > 2:
                    start = 2 if words[0] == "+" else 1
                    if words[0] == "+" and words[1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        continue
                    layer = words[start]
                    statement = " ".join(words[start + 1:])
                    statement = re.sub(r"RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)", "", statement)
                    points = []
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                        last = points[-1] if points else (None, None)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        if y1 == y2 and x1 != x2:
                            segments[net].append((layer, y1 / self.dbu, min(x1, x2) / self.dbu,
                                                  max(x1, x2) / self.dbu, 0))
                        elif x1 == x2 and y1 != y2:
                            segments[net].append((layer, x1 / self.dbu, min(y1, y2) / self.dbu,
                                                  max(y1, y2) / self.dbu, 1))
                if words[-1] == ";":
                    net = None
        return segments

    def pitch(self, layer, axis):
        """Distance to the next track of a wire along the axis, in microns."""
        tracks = self.step.get(layer, {})
        step = tracks.get("Y" if axis == 0 else "X")
        return step / self.dbu if step else None

    def parallel_runs(self, victim, aggressor):
        """Longest stretch and whole length of the aggressor's wire on the
        victim's layer, beside it on the next track."""
        stretches = []
        for layer, fixed, low, high, axis in victim:
            pitch = self.pitch(layer, axis)
            if pitch is None:
                continue
            for other_layer, other_fixed, other_low, other_high, other_axis in aggressor:
                if other_layer != layer or other_axis != axis:
                    continue
                gap = abs(other_fixed - fixed)
                if 0 < gap <= 1.1 * pitch:
                    start, end = max(low, other_low), min(high, other_high)
                    if end > start:
                        stretches.append((layer, axis, start, end))
        merged = []
        for layer, axis, start, end in sorted(stretches):
            if merged and merged[-1][0] == layer and merged[-1][1] == axis and start <= merged[-1][3]:
                merged[-1][3] = max(merged[-1][3], end)
            else:
                merged.append([layer, axis, start, end])
        lengths = [end - start for _, _, start, end in merged]
        return (max(lengths) if lengths else 0.0), sum(lengths)

    def reset_cone(self, cells, reset_pins):
        """Nets that reach a reset pin, through any logic back to registers,
        ties, blocks and ports."""
        driver = {}
        net_of = {}
        for net, pins in self.connections.items():
            for inst, pin in pins:
                net_of[(inst, pin)] = net
                if inst == "PIN":
                    if self.port_direction.get(pin, "INPUT") == "INPUT":
                        driver[net] = (inst, pin)
                elif cells.direction(self.masters.get(inst, ""), pin) == "output":
                    driver[net] = (inst, pin)
        inputs = defaultdict(list)
        for (inst, pin), net in net_of.items():
            if inst != "PIN" and cells.direction(self.masters.get(inst, ""), pin) == "input":
                inputs[inst].append(net)
        stack = [net for (inst, pin), net in net_of.items() if inst != "PIN" and pin in reset_pins]
        cone = set()
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            if net not in driver or driver[net][0] == "PIN":
                continue
            cell = cells.cell(self.masters.get(driver[net][0], ""))
            if cell is None or cell["sequential"]:
                continue
            stack.extend(inputs[driver[net][0]])
        return cone


# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

def estimate(net, parasitics, cells, layout_runs, measured, port_driver, threshold, shown):
    if net["driver"] is None:
        raise CheckError(f"net {net['name']} has no driver in the SPEF")
    pin, cell, port = net["driver"]
    if port:
        holder_cell, holder_pin = port_driver, "X"
    else:
        holder_cell, holder_pin = cell, pin.rpartition(":")[2]
    if cells.cell(holder_cell) is None:
        raise CheckError(f"driver cell {holder_cell} of {net['name']} is not in the Liberty")
    holding = cells.holding_kohm(holder_cell, holder_pin)
    wire_kohm = parasitics.path_kohm(net)

    ground = sum(net["ground"].values())
    pins = sum(cells.pin_cap_ff(load_cell, load.rpartition(":")[2]) for load, load_cell in net["loads"])
    by_aggressor = defaultdict(float)
    for first, second, value in net["coupled"]:
        other = parasitics.aggressor_of(net, first, second)
        if other is not None and value > 0:
            by_aggressor[other] += value
    coupled = sum(by_aggressor.values())
    victim_ff = ground + coupled + pins

    # A net that a tie cell drives never switches and counts as ground
    for other in list(by_aggressor):
        aggressor = parasitics.nets.get(other)
        if aggressor and aggressor["driver"] and not aggressor["driver"][2] and cells.constant(aggressor["driver"][1]):
            del by_aggressor[other]
    switching = sum(by_aggressor.values())

    rows = []
    for other, value in sorted(by_aggressor.items(), key=lambda item: -item[1]):
        slew, source = measured.get(other), "sta"
        if slew is None:
            source = "lib"
            aggressor = parasitics.nets.get(other)
            slew = None
            if aggressor and aggressor["driver"]:
                driver_pin, driver_cell, driver_port = aggressor["driver"]
                load = aggressor["total_ff"] + sum(cells.pin_cap_ff(load_cell, load_pin.rpartition(":")[2])
                                                   for load_pin, load_cell in aggressor["loads"])
                if driver_port:
                    slew = cells.fastest_slew_ns(port_driver, "X", load)
                elif cells.cell(driver_cell):
                    slew = cells.fastest_slew_ns(driver_cell, driver_pin.rpartition(":")[2], load)
            if slew is None:
                slew, source = cells.lightest_slew_ns(), "min"
        rows.append((other, value, slew, source))

    # Each aggressor is a full-swing ramp through its coupling into a victim
    # held by its driver and the whole wire behind it. The peaks of all
    # aggressors are added as if they switched together.
    holder_ns_per_ff = (holding + wire_kohm) * 1e-3
    tau = holder_ns_per_ff * victim_ff
    peak = 0.0
    for other, value, slew, source in rows:
        ramp = max(slew / cells.slew_share, 1e-6)
        if tau > 0:
            peak += holder_ns_per_ff * value / ramp * (1.0 - math.exp(-ramp / tau))
    bound = switching / victim_ff if victim_ff > 0 else 0.0
    peak = min(peak, bound)

    worst = rows[0] if rows else None
    runs = [layout_runs(net["name"], other) if layout_runs else (None, None) for other, *_ in rows[:shown]]
    receivers = defaultdict(int)
    for load, load_cell in net["loads"]:
        if load_cell != "sg13g2_antennanp":
            receivers[f"{load_cell.replace('sg13g2_', '')}/{load.rpartition(':')[2]}"] += 1
    return {
        "net": net["name"], "driver": holder_cell, "holding": holding, "wire": wire_kohm,
        "total": victim_ff, "coupled": coupled, "share": coupled / victim_ff if victim_ff else 0.0,
        "aggressors": rows, "worst": worst, "runs": runs,
        "bound": bound, "peak": peak, "crosses": peak >= threshold,
        "receivers": " ".join(f"{name}x{count}" for name, count in sorted(receivers.items())),
    }


def check(args):
    cells = Cells(args.liberty, args.tie_stand_in)
    layout = Layout(args.layout) if args.layout else None
    if args.nets:
        try:
            named = [plain(line.split("#")[0].strip()) for line in open(args.nets)]
        except OSError as error:
            raise CheckError(f"cannot read the net list {args.nets}: {error.strerror}")
        victims = [name for name in named if name]
    elif layout:
        victims = sorted(layout.reset_cone(cells, RESET_PINS))
    else:
        raise CheckError("give --nets or --def: there are no victims to judge")
    if not victims:
        raise CheckError("no net ahead of a reset pin was found")

    parasitics = Parasitics(args.spef, victims)
    if parasitics.couplings == 0:
        raise CheckError(f"SPEF {args.spef} holds no coupling capacitance on the victims")

    measured = {}
    if args.slews:
        try:
            for line in open(args.slews):
                words = line.split()
                if len(words) >= 2 and not words[0].startswith("#"):
                    measured[plain(words[0])] = float(words[1])
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read the slews {args.slews}: {error}")

    failures = []
    missing = [name for name in victims if name not in parasitics.victims]
    for name in missing:
        failures.append(f"net {name} is not in the SPEF")
    present = [parasitics.victims[name] for name in victims if name in parasitics.victims]

    runs = None
    if layout:
        wanted = set()
        for net in present:
            wanted.add(net["name"])
            for first, second, _ in net["coupled"]:
                other = parasitics.aggressor_of(net, first, second)
                if other:
                    wanted.add(other)
        segments = layout.wires(wanted)
        for net in present:
            if net["name"] not in segments and len(net["pins"]) > 1:
                failures.append(f"net {net['name']} has no routed wire in the DEF")

        def runs(victim, aggressor):
            return layout.parallel_runs(segments.get(victim, []), segments.get(aggressor, []))

    results = []
    for net in present:
        try:
            results.append(estimate(net, parasitics, cells, runs, measured, args.port_driver, args.threshold,
                                   args.aggressors))
        except CheckError as error:
            failures.append(str(error))
    results.sort(key=lambda row: (-row["peak"], row["net"]))

    if args.write_aggressors:
        with open(args.write_aggressors, "w") as out:
            for name in sorted(set(other for row in results for other, *_ in row["aggressors"][:args.aggressors])):
                aggressor = parasitics.nets.get(name)
                driver = aggressor["driver"][0] if aggressor and aggressor["driver"] else "-"
                out.write(f"{name} {driver}\n")

    # Victim table
    print(f"# supply {cells.vdd:.2f} V, threshold {args.threshold:.2f} of it; aggressor slews: sta measured, "
          f"lib from its driver's table at its load, min the library's fastest; runs beside it: longest/all")
    print(f"{'net':40s} {'driver':10s} {'hold_k':>6s} {'wire_k':>6s} {'total_fF':>8s} {'cc_fF':>7s} "
          f"{'share':>5s} {'bound':>5s} {'peak':>5s} {'verdict':8s} {'aggressor':40s} {'cc_fF':>6s} "
          f"{'slew_ns':>9s} {'run_um':>13s}  receivers")

    def aggressor_columns(row, index):
        if index >= len(row["aggressors"]):
            return f"{'-':40s} {'-':>6s} {'-':>9s} {'-':>13s}"
        other, value, slew, source = row["aggressors"][index]
        longest, total = row["runs"][index]
        run = f"{longest:.1f}/{total:.1f}" if longest is not None else "-"
        return f"{other:40s} {value:6.2f} {slew:5.3f} {source:3s} {run:>13s}"

    for row in results:
        print(f"{row['net']:40s} {row['driver'].replace('sg13g2_', ''):10s} {row['holding']:6.2f} "
              f"{row['wire']:6.3f} {row['total']:8.2f} {row['coupled']:7.2f} {row['share']:5.2f} "
              f"{row['bound']:5.3f} {row['peak']:5.3f} {'crosses' if row['crosses'] else 'holds':8s} "
              f"{aggressor_columns(row, 0)}  {row['receivers']}")
        for index in range(1, min(args.aggressors, len(row["aggressors"]))):
            print(f"{'':40s} {'':10s} {'':6s} {'':6s} {'':8s} {'':7s} {'':5s} {'':5s} {'':5s} {'':8s} "
                  f"{aggressor_columns(row, index)}")

    crossing = [row for row in results if row["crosses"]]
    print(f"{len(results)} victims, {len(crossing)} above the threshold, worst peak "
          f"{results[0]['peak'] if results else 0.0:.3f} of the supply")
    for row in crossing:
        worst = row["worst"]
        failures.append(f"{row['net']} peak {row['peak']:.3f} of the supply crosses the threshold "
                        f"{args.threshold:.2f} (coupled {row['coupled']:.1f} of {row['total']:.1f} fF, "
                        f"worst aggressor {worst[0]})")
    for failure in failures:
        print(f"FAIL reset_noise: {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Coupling glitch estimate on the nets ahead of reset pins")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty of the SPEF's corner")
    parser.add_argument("--def", dest="layout", help="routed DEF: the reset cone and the parallel runs")
    parser.add_argument("--nets", help="file of victim nets, one a line, in place of the cone of the DEF")
    parser.add_argument("--slews", help="file of measured aggressor slews: net and fastest slew in ns")
    parser.add_argument("--threshold", type=float, default=0.5, help="receivers' switching point, share of the supply")
    parser.add_argument("--port-driver", default="sg13g2_buf_4", help="cell that drives the input ports")
    # The kit's tie cells have no timing tables. Their output transistor is as
    # wide as that of sg13g2_inv_1 in the kit's netlists and is driven fully on,
    # so that inverter's tables stand in for the holder of a tie net.
    parser.add_argument("--tie-stand-in", default="sg13g2_inv_1",
                        help="cell whose output stage holds a tie cell's net")
    parser.add_argument("--aggressors", type=int, default=3, help="aggressors printed for each victim")
    parser.add_argument("--write-aggressors", help="file of the aggressor nets and their drivers")
    args = parser.parse_args()
    try:
        return check(args)
    except CheckError as error:
        print(f"FAIL reset_noise: {error}")
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL reset_noise: cannot parse the inputs ({type(error).__name__}: {error})")
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power by kind, unit and clock gate
# ============================================================================

import argparse
import json
import os
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
try:
    import unit_map
except ImportError as error:
    print("FAIL power-breakdown: no unit map (%s)" % error)
    sys.exit(1)

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("switching_w", "internal_w", "leakage_w")
KINDS = ("clock network", "registers", "combinational", "macros", "physical")
TOLERANCE = 0.001


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path):
    if not os.path.isfile(path):
        raise BreakdownError("no power table %s" % path)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError("table %s lacks column %s" % (path, ", ".join(missing)))
        position = [header.index(column) for column in COLUMNS]
        rows = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [fields[index] for index in position]
                figures = [float(value) for value in values[2:]]
            except (IndexError, ValueError):
                raise BreakdownError("table %s line %d is malformed" % (path, number))
            rows[values[0]] = (values[1], dict(zip(COLUMNS[2:], figures)))
    if not rows:
        raise BreakdownError("table %s holds no instances" % path)
    return rows


def gating_cells(liberty_files):
    """Cells of the Liberty files that carry clock_gating_integrated_cell."""
    cells = set()
    for path in liberty_files:
        with open(path) as handle:
            text = handle.read()
        marks = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for match in re.finditer(r"\bclock_gating_integrated_cell\s*:", text):
            owner = [name for start, name in marks if start < match.start()]
            if owner:
                cells.add(owner[-1])
    return cells


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path, wanted):
    """Density (transitions per second) and duty of the wanted pins."""
    if not os.path.isfile(path):
        raise BreakdownError("no activity file %s" % path)
    found = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[name] = (float(match.group(2)), float(match.group(3)))
    return found


def parse_groups(items):
    groups = []
    for item in items:
        label, _, units = item.partition("=")
        if not units:
            raise BreakdownError("group %s names no unit" % item)
        groups.append((label.replace("_", " "), tuple(units.split(","))))
    return groups


def group_of(unit, groups):
    """Label of the group whose longest unit prefix holds the unit."""
    if unit == unit_map.CLOCK_TREE:
        return unit_map.CLOCK_TREE
    best, length = "other", -1
    for label, prefixes in groups:
        for prefix in prefixes:
            inside = unit == prefix or (unit.startswith(prefix) and unit[len(prefix)] in ".[")
            if inside and len(prefix) > length:
                best, length = label, len(prefix)
    return best


# ----------------------------------------------------------------------------
# Classes and gated registers
# ----------------------------------------------------------------------------

def classify(result, gates):
    kinds = {}
    for name, master, unit, kind in zip(result.netlist.names, result.netlist.masters, result.units, result.kinds):
        if kind == "physical":
            kinds[name] = "physical"
        elif kind == "macro":
            kinds[name] = "macros"
        elif kind == "sequential":
            kinds[name] = "clock network" if master in gates else "registers"
        elif unit == unit_map.CLOCK_TREE:
            kinds[name] = "clock network"
        else:
            kinds[name] = "combinational"
    return kinds


def gated_sinks(result, masters, gates):
    """Registers and tree cells behind each clock gate, up to the next gate."""
    netlist = result.netlist
    sinks = defaultdict(list)
    outputs = defaultdict(list)
    for number, connections in enumerate(netlist.connections):
        master = masters[netlist.masters[number]]
        for pin, net in connections:
            pin = unit_map.base_pin(pin)
            if master.directions.get(pin) == "output":
                outputs[number].append(net)
            else:
                sinks[net].append((number, pin in master.clocks))

    behind = {}
    for number, master in enumerate(netlist.masters):
        if master not in gates:
            continue
        registers, tree, inner = [], [], []
        pending = list(outputs[number])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, is_clock in sinks[net]:
                kind = result.kinds[sink]
                if kind == "logic" and result.units[sink] == unit_map.CLOCK_TREE:
                    tree.append(sink)
                    pending.extend(outputs[sink])
                elif is_clock and netlist.masters[sink] in gates:
                    inner.append(sink)
                elif is_clock and kind == "sequential":
                    registers.append(sink)
        behind[number] = (registers, tree, inner)
    return behind


# ----------------------------------------------------------------------------
# Sums and tables
# ----------------------------------------------------------------------------

def blank():
    return dict.fromkeys(PARTS + ("total_w", "cells"), 0.0)


def add(sums, figures):
    for part in PARTS:
        sums[part] += figures[part]
    sums["total_w"] += sum(figures[part] for part in PARTS)
    sums["cells"] += 1


def mw(value):
    value *= 1e3
    return "%.3f" % (value if abs(value) >= 0.0005 else 0.0)


def share(value, total):
    return "%.1f%%" % (100.0 * value / total) if total else "n/a"


def format_table(head, rows):
    widths = [max(len(str(row[column])) for row in rows + [head]) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()

    return "\n".join([rule, line(head), rule] + [line(row) for row in rows] + [rule])


def breakdown(args):
    table = read_table(args.table)
    if not os.path.isfile(args.def_file):
        raise BreakdownError("no layout %s" % args.def_file)
    if not args.liberty or not args.lef:
        raise BreakdownError("the unit map needs --liberty and --lef files")
    groups = parse_groups(args.group)

    # Unit map of the layout
    try:
        masters = unit_map.load_library(args.liberty, args.lef)
        result = unit_map.attribute(unit_map.read_def(args.def_file), masters)
    except (unit_map.UnitMapError, OSError) as error:
        raise BreakdownError("unit map: %s" % error)
    gates = gating_cells(args.liberty)
    if not gates:
        raise BreakdownError("no clock-gating cell in the Liberty files")
    kinds = classify(result, gates)
    units = dict(zip(result.netlist.names, result.units))

    # Every row of the table must have a unit, and every cell a row
    unmapped = [name for name in table if name not in kinds]
    if unmapped:
        raise BreakdownError("%d instances of the table are not in the unit map, first %s" % (len(unmapped), unmapped[0]))
    missing = [name for name in kinds if name not in table]
    if missing:
        raise BreakdownError("%d cells of the layout have no row in the table, first %s" % (len(missing), missing[0]))

    # By kind and by unit
    table_total = sum(figures["total_w"] for _, figures in table.values())
    by_kind = {kind: blank() for kind in KINDS}
    by_group = defaultdict(lambda: {kind: 0.0 for kind in KINDS + ("total_w",)})
    by_unit = defaultdict(blank)
    for name, (cell, figures) in table.items():
        kind = kinds[name]
        add(by_kind[kind], figures)
        if kind == "physical":
            continue
        unit = units[name]
        power = sum(figures[part] for part in PARTS)
        group = by_group[group_of(unit, groups)]
        group[kind] += power
        group["total_w"] += power
        add(by_unit[unit], figures)
    summed = sum(sums["total_w"] for sums in by_kind.values())
    failures = []
    if abs(summed - table_total) > TOLERANCE * abs(table_total):
        failures.append("summed power %s mW differs from the table's total %s mW by more than %.1f%%"
                        % (mw(summed), mw(table_total), TOLERANCE * 100))
    if args.report:
        with open(args.report) as handle:
            reported = json.load(handle)["figures"]["power_mw"] / 1e3
        if abs(summed - reported) > TOLERANCE * reported:
            failures.append("summed power %s mW differs from sign-off's %s mW by more than %.1f%%"
                            % (mw(summed), mw(reported), TOLERANCE * 100))

    # Registers behind clock gates
    behind = gated_sinks(result, masters, gates)
    names = result.netlist.names
    gated = {}
    for gate, (registers, _, _) in behind.items():
        for register in registers:
            gated[names[register]] = names[gate]
    register_sums = {"gated": blank(), "ungated": blank()}
    ungated_units = defaultdict(blank)
    for name, (cell, figures) in table.items():
        if kinds[name] != "registers":
            continue
        if name in gated:
            add(register_sums["gated"], figures)
        else:
            add(register_sums["ungated"], figures)
            add(ungated_units[units[name]], figures)
    gate_sums, subtree_sums, rest_sums = blank(), blank(), blank()
    subtree = set()
    for gate, (_, tree, _) in behind.items():
        add(gate_sums, table[names[gate]][1])
        subtree.update(names[number] for number in tree)
    for name, (cell, figures) in table.items():
        if kinds[name] == "clock network" and units[name] == unit_map.CLOCK_TREE:
            add(subtree_sums if name in subtree else rest_sums, figures)
    empty = [names[gate] for gate, (registers, _, inner) in behind.items() if not registers and not inner]
    nested = sum(len(inner) for _, _, inner in behind.values())

    # Each gate with its registers, its own tree and its activity
    wanted = set()
    for gate in behind:
        wanted.update("%s.%s" % (names[gate], pin) for pin in ("CLK", "GATE", "GCLK", "SCE"))
    found = read_activity(args.activity, wanted) if args.activity else {}
    lacking = sorted(wanted - set(found))
    if args.activity and lacking:
        failures.append("%d clock-gate pins have no activity, first %s" % (len(lacking), lacking[0]))
    gate_rows = []
    for gate, (registers, tree, _) in behind.items():
        name = names[gate]
        row = {
            "name": name,
            "unit": units[name],
            "registers": len(registers),
            "register_w": sum(table[names[number]][1]["total_w"] for number in registers),
            "tree_w": sum(table[names[number]][1]["total_w"] for number in tree),
            "gate_w": table[name][1]["total_w"],
        }
        if args.activity and not lacking:
            clock = found[name + ".CLK"][0]
            row.update({
                "duty": found[name + ".GATE"][1],
                "pulses": found[name + ".GCLK"][0] / clock if clock else 0.0,
                "clock_hz": clock / 2.0,
                "test": found[name + ".SCE"][1],
            })
        gate_rows.append(row)

    return {
        "table_total": table_total, "summed": summed, "by_kind": by_kind, "by_group": by_group,
        "group_order": [label for label, _ in groups] + [unit_map.CLOCK_TREE, "other"],
        "by_unit": by_unit, "registers": register_sums, "ungated_units": ungated_units,
        "gates": gate_sums, "subtree": subtree_sums, "rest": rest_sums, "gate_rows": gate_rows,
        "empty": empty, "nested": nested, "activity": bool(args.activity and not lacking), "failures": failures,
    }


def report_text(figures, top):
    total = figures["summed"]
    out = []

    # By kind
    rows = []
    for kind in KINDS:
        sums = figures["by_kind"][kind]
        rows.append((kind, "{:,}".format(int(sums["cells"])), mw(sums["switching_w"]), mw(sums["internal_w"]),
                     mw(sums["leakage_w"]), mw(sums["total_w"]), share(sums["total_w"], total)))
    parts = {part: sum(sums[part] for sums in figures["by_kind"].values()) for part in PARTS}
    rows.append(("total", "{:,}".format(int(sum(sums["cells"] for sums in figures["by_kind"].values()))),
                 mw(parts["switching_w"]), mw(parts["internal_w"]), mw(parts["leakage_w"]), mw(total), "100.0%"))
    out += ["By kind (mW)", "", format_table(("Kind", "Cells", "Switching", "Internal", "Leakage", "Total", "Share"), rows), ""]

    # By group of the layout picture
    rows = []
    for label in figures["group_order"]:
        sums = figures["by_group"].get(label)
        if not sums:
            continue
        rows.append((label, mw(sums["clock network"]), mw(sums["registers"]), mw(sums["combinational"]),
                     mw(sums["macros"]), mw(sums["total_w"]), share(sums["total_w"], total)))
    out += ["By unit group (mW)", "", format_table(("Group", "Clock", "Registers", "Logic", "Macros", "Total", "Share"), rows), ""]

    # Largest units
    ranked = sorted(figures["by_unit"].items(), key=lambda item: -item[1]["total_w"])[:top]
    rows = [(unit, "{:,}".format(int(sums["cells"])), mw(sums["total_w"]), share(sums["total_w"], total)) for unit, sums in ranked]
    out += ["Largest units (mW)", "", format_table(("Unit", "Cells", "Total", "Share"), rows), ""]

    # Clock gating
    registers = figures["registers"]
    register_total = registers["gated"]["total_w"] + registers["ungated"]["total_w"]
    rows = []
    for label, key in (("behind gates", "gated"), ("ungated", "ungated")):
        sums = registers[key]
        rows.append((label, "{:,}".format(int(sums["cells"])), mw(sums["switching_w"]), mw(sums["internal_w"]),
                     mw(sums["leakage_w"]), mw(sums["total_w"]), share(sums["total_w"], register_total)))
    for label, key in (("clock gates", "gates"), ("tree behind gates", "subtree"), ("rest of the tree", "rest")):
        sums = figures[key]
        rows.append((label, "{:,}".format(int(sums["cells"])), mw(sums["switching_w"]), mw(sums["internal_w"]),
                     mw(sums["leakage_w"]), mw(sums["total_w"]), ""))
    out += ["Registers and clock network (mW)", "",
            format_table(("Cells", "Count", "Switching", "Internal", "Leakage", "Total", "Of registers"), rows), ""]
    out.append("gates %d, gates driving no register %d, gates behind other gates %d"
               % (len(figures["gate_rows"]), len(figures["empty"]), figures["nested"]))
    ranked = sorted(figures["ungated_units"].items(), key=lambda item: -item[1]["total_w"])[:top]
    out.append("ungated registers by unit: " + ", ".join(
        "%s %d (%s mW)" % (unit, int(sums["cells"]), mw(sums["total_w"])) for unit, sums in ranked))
    out.append("")

    # Gates by unit, units that differ only in their indices folded
    folded = defaultdict(lambda: defaultdict(float))
    for gate in figures["gate_rows"]:
        sums = folded[re.sub(r"\d+", "*", gate["unit"])]
        sums["gates"] += 1
        for key in ("registers", "register_w", "tree_w", "gate_w"):
            sums[key] += gate[key]
        if figures["activity"]:
            sums["pulses"] += gate["pulses"] * gate["registers"]
    rows = []
    for unit, sums in sorted(folded.items(), key=lambda item: -item[1]["register_w"]):
        pulses = "%.4f" % (sums["pulses"] / sums["registers"]) if figures["activity"] and sums["registers"] else "n/a"
        rows.append((unit, int(sums["gates"]), "{:,}".format(int(sums["registers"])), pulses,
                     mw(sums["register_w"]), mw(sums["tree_w"]), mw(sums["gate_w"])))
    out += ["Clock gates by unit (pulses per clock cycle, weighted by registers)", "",
            format_table(("Unit", "Gates", "Registers", "Pulses", "Register mW", "Tree mW", "Gate mW"), rows), ""]

    # Enable activity
    if figures["activity"]:
        chosen_rows = figures["gate_rows"]
        for clock in sorted({gate["clock_hz"] for gate in chosen_rows}, reverse=True):
            chosen = [gate for gate in chosen_rows if gate["clock_hz"] == clock]
            weight = sum(gate["registers"] for gate in chosen)
            duties = [gate["duty"] for gate in chosen]
            pulses = [gate["pulses"] for gate in chosen]
            weighted = sum(gate["pulses"] * gate["registers"] for gate in chosen) / weight if weight else 0.0
            out.append("gates on %.2f MHz: %d, enable high %.4f to %.4f of the time (median %.4f), "
                       "gated clock pulses %.4f to %.4f of clock cycles (median %.4f, %.4f weighted by registers), "
                       "%d gates above 0.99, test enable high at most %.4f"
                       % (clock / 1e6, len(chosen), min(duties), max(duties), statistics.median(duties),
                          min(pulses), max(pulses), statistics.median(pulses), weighted,
                          sum(value > 0.99 for value in pulses), max(gate["test"] for gate in chosen)))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by kind, unit and clock gate")
    parser.add_argument("table", help="per-instance power table of sign-off")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that sign-off read")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--group", action="append", default=[], help="LABEL=UNIT[,UNIT..]")
    parser.add_argument("--activity", help="activity that sign-off annotated")
    parser.add_argument("--report", help="sign-off report, for its total")
    parser.add_argument("--top", type=int, default=10, help="units listed by name")
    parser.add_argument("--out", help="breakdown file, else standard output")
    args = parser.parse_args()

    try:
        figures = breakdown(args)
    except (BreakdownError, OSError, KeyError, ValueError) as error:
        print("FAIL power-breakdown: %s" % error)
        return 1
    text = report_text(figures, args.top)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    for failure in figures["failures"]:
        print("FAIL power-breakdown: %s" % failure)
    if figures["failures"]:
        return 1
    rows = int(sum(sums["cells"] for sums in figures["by_kind"].values()))
    print("power-breakdown: table total %s mW in %s rows, summed by kind %s mW"
          % (mw(figures["table_total"]), "{:,}".format(rows), mw(figures["summed"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())

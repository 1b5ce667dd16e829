#!/usr/bin/env python3
# ============================================================================
# view_check.py
# Abstract LEF and Liberty views held to the block
# ============================================================================

import argparse
import bisect
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, command_words, finish, main_guard, need_file, run

NAME = "view check"
HERE = os.path.dirname(os.path.abspath(__file__))
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SHAPE_TOLERANCE_UM = 0.0005

# Delay arcs are compared at a load between two table points, which the
# views interpolate: 10 ps or 1% of the figure, whichever is larger. A view
# that asks more of the chip than the block needs only costs margin, so it
# may differ by up to 25 ps or 3% on that side.
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.01
SAFE_TOLERANCE_NS = 0.025
SAFE_TOLERANCE_SHARE = 0.03

# Sign of a difference (view less block) that asks more of the chip
SAFE_SIGN = {"setup": 1, "hold": 1, "late": 1, "early": -1}


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def tcl_list(text, name):
    match = re.search(r"^set\s+" + name + r"\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise CheckError(f"no list {name} in the settings")
    return match.group(1).split()


def read_lef(path):
    pins, size, top_metal2 = {}, None, 0
    pin, layer = None, None
    with open(need_file(path, "abstract LEF")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif words[0] == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                top_metal2 += layer == "TopMetal2"
            elif words[0] == "RECT" and pin is not None:
                pins[pin]["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
    if size is None or not pins:
        raise CheckError(f"{path}: no macro size or no pins")
    return pins, size, top_metal2


# Orientations of a DEF pin, as a point (x, y) turns
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
         "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def read_def(path):
    pins, units, text = {}, 1000.0, []
    with open(need_file(path, "final DEF")) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line.strip())
    for entry in " ".join(text).split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise CheckError(f"{path}: pin {name} is not placed")
        origin = (int(place.group(1)), int(place.group(2)))
        turn = TURNS[place.group(3)]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
            xs = [origin[0] + x for x, _ in corners]
            ys = [origin[1] + y for _, y in corners]
            shapes.append((layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def side_of(shapes, size):
    x1 = min(shape[1][0] for shape in shapes)
    y1 = min(shape[1][1] for shape in shapes)
    x2 = max(shape[1][2] for shape in shapes)
    y2 = max(shape[1][3] for shape in shapes)
    gaps = {"west": x1, "east": size[0] - x2, "south": y1, "north": size[1] - y2}
    return min(gaps, key=gaps.get)


def shape_text(shape):
    layer, (x1, y1, x2, y2) = shape
    return f"{layer} ({x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f})"


def same_shapes(ours, theirs):
    if len(ours) != len(theirs):
        return False
    for mine, other in zip(sorted(ours), sorted(theirs)):
        if mine[0] != other[0] or any(abs(a - b) > SHAPE_TOLERANCE_UM for a, b in zip(mine[1], other[1])):
            return False
    return True


def check_pins(args):
    failures = []
    with open(need_file(args.settings, "settings")) as handle:
        settings = handle.read()
    plan = {"west": tcl_list(settings, "west_pins"),
            "north": tcl_list(settings, "north_west_pins") + tcl_list(settings, "north_east_pins"),
            "south": tcl_list(settings, "south_pins")}
    lef, size, top_metal2 = read_lef(args.lef)
    layout = read_def(args.def_file)

    if top_metal2:
        failures.append(f"lef: {top_metal2} layer statements on TopMetal2, which the chip grid owns")
    for name in sorted(set(layout) - set(lef)):
        failures.append(f"lef: pin {name} of the DEF is missing")
    for name in sorted(set(lef) - set(layout)):
        failures.append(f"lef: pin {name} is not in the DEF")

    north_west = []
    north_east = []
    for name in sorted(set(lef) & set(layout)):
        ours, theirs = lef[name]["shapes"], layout[name]["shapes"]
        if not ours:
            failures.append(f"lef pin {name}: no shape")
            continue
        if not same_shapes(ours, theirs):
            failures.append(f"lef pin {name}: {', '.join(shape_text(shape) for shape in sorted(ours))} "
                            f"where the DEF has {', '.join(shape_text(shape) for shape in sorted(theirs))}")
        if lef[name]["use"] in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in ours} - set(SIGNAL_LAYERS)):
            failures.append(f"lef pin {name}: on {layer}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        wanted = [edge for edge, patterns in plan.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        side = side_of(ours, size)
        if not wanted:
            failures.append(f"lef pin {name}: not in the pin plan")
        elif side != wanted[0]:
            failures.append(f"lef pin {name}: on the {side} edge, the pin plan puts it on the {wanted[0]} edge")
        centre = sum(shape[1][0] + shape[1][2] for shape in ours) / (2 * len(ours))
        if any(fnmatch.fnmatchcase(name, p) for p in tcl_list(settings, "north_west_pins")):
            north_west.append(centre)
        if any(fnmatch.fnmatchcase(name, p) for p in tcl_list(settings, "north_east_pins")):
            north_east.append(centre)
    if north_west and north_east and max(north_west) >= min(north_east):
        failures.append(f"lef: the north-west span reaches x = {max(north_west):.3f}, "
                        f"beyond the north-east span's start at {min(north_east):.3f}")

    signals = {name for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    print(f"pins: {len(signals)} signal pins and {len(lef) - len(signals)} supply pins in the LEF, "
          f"{len(layout)} pins in the DEF, macro {size[0]:.2f} x {size[1]:.2f} um")
    return failures, signals, set(tcl_list(settings, "async_inputs"))


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def read_liberty(path, slew, load):
    with open(need_file(path, "Liberty view")) as handle:
        text = handle.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r'index_(\d)\("([^"]+)"\)', body)}
        templates[match.group(1)] = (variables, indices)
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}

    def lookup(template, values):
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
        if template == "scalar":
            return rows[0][0]
        variables, indices = templates[template]
        if not set(variables.values()) <= set(point):
            raise CheckError(f"{path}: template {template} has an unknown variable")

        def place(axis):
            values = indices[axis]
            at = max(0, min(len(values) - 2, bisect.bisect_right(values, point[variables[axis]]) - 1))
            return at, (point[variables[axis]] - values[at]) / (values[at + 1] - values[at])

        row, share = place("1")
        if "2" not in variables:
            return rows[0][row] * (1 - share) + rows[0][row + 1] * share
        column, across = place("2")
        low = rows[row][column] * (1 - across) + rows[row][column + 1] * across
        high = rows[row + 1][column] * (1 - across) + rows[row + 1][column + 1] * across
        return low * (1 - share) + high * share

    figures, pins = {}, set()
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        pins.add(name)
        for arc in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin : "([^"]+)"', arc)
            kind = re.search(r"timing_type : (\w+)", arc)
            if not related or not kind:
                continue
            tables = {table: lookup(template, values)
                      for table, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", arc, re.S)}
            if kind.group(1) in ("setup_rising", "hold_rising"):
                # An input that only a reset's release times, as the fabric
                # reset in release 1.2, has a rising constraint alone
                constraints = [tables[table] for table in ("rise_constraint", "fall_constraint") if table in tables]
                if not constraints:
                    raise SystemExit(f"FAIL view_check: {name} has a {kind.group(1)} arc with no constraint table")
                figures[(name, related.group(1), kind.group(1).split("_")[0])] = max(constraints)
            elif kind.group(1) == "rising_edge":
                delays = [tables[table] for table in ("cell_rise", "cell_fall") if table in tables]
                # Early times stand in the arcs with an sdf_cond
                if "sdf_cond" in arc:
                    figures[(name, related.group(1), "early")] = min(delays)
                else:
                    figures[(name, related.group(1), "late")] = max(delays)
    if not figures:
        raise CheckError(f"{path}: no port arcs")
    return figures, pins


FIGURE = re.compile(r"(input|output) (\S+) (\S+) (setup|late) (\S+) (hold|early) (\S+)$")


def read_timing(path):
    figures, ended, slew = {}, False, None
    with open(need_file(path, "block timing")) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = re.match(r"# view check: corner (\S+), slew (\S+), parasitics (\S+)$", line)
            if header:
                slew = float(header.group(2))
            elif line == "# end of view check":
                ended = True
            elif FIGURE.match(line):
                _, port, clock, first, value, second, other = FIGURE.match(line).groups()
                for kind, figure in ((first, value), (second, other)):
                    if figure != "none":
                        figures[(port, clock, kind)] = float(figure)
            elif line.strip():
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not ended or slew is None:
        raise CheckError(f"{path}: the figures are cut short")
    return figures, slew


def check_corner(args, corner, library, timing_path, signals, async_inputs):
    failures = []
    block, slew = read_timing(timing_path)
    view, pins = read_liberty(library, slew, args.load)
    for name in sorted(signals - pins):
        failures.append(f"{corner}: pin {name} of the LEF is not in the Liberty view")
    for name in sorted(pins - signals):
        failures.append(f"{corner}: pin {name} of the Liberty view is not in the LEF")

    largest = {}
    skipped = 0
    for key in sorted(set(view) | set(block)):
        port, clock, kind = key
        if port in async_inputs:
            skipped += 1
            continue
        if key not in view or key not in block:
            where = "view" if key not in block else "block"
            failures.append(f"{corner} {port} {kind} against {clock}: only in the {where}")
            continue
        difference = view[key] - block[key]
        if difference * SAFE_SIGN[kind] > 0:
            allowed = max(SAFE_TOLERANCE_NS, SAFE_TOLERANCE_SHARE * abs(block[key]))
        else:
            allowed = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(block[key]))
        if abs(difference) > allowed + 1e-9:
            failures.append(f"{corner} {port} {kind} against {clock}: {view[key]:.4f} ns in the view, "
                            f"{block[key]:.4f} ns in the block")
        if kind not in largest or abs(difference) > abs(largest[kind][0]):
            largest[kind] = (difference, port, clock, view[key], block[key])
    for kind in ("setup", "hold", "late", "early"):
        if kind in largest:
            difference, port, clock, ours, theirs = largest[kind]
            print(f"{corner:5} {kind:6} {sum(1 for key in block if key[2] == kind and key[0] not in async_inputs):5} "
                  f"{difference * 1000:8.1f}  {port} ({clock}) view {ours:.4f}, block {theirs:.4f}")
    if skipped:
        print(f"{corner:5} {skipped} figures of {', '.join(sorted(async_inputs))} not judged (asynchronous)")
    return failures


def pairs(items, what):
    found = {}
    for item in items:
        if "=" not in item:
            raise CheckError(f"{what} must be given as CORNER=FILE: {item}")
        corner, path = item.split("=", 1)
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="layout settings with the pin plan")
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE", help="Liberty view")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE", help="parasitics of a corner")
    parser.add_argument("--timing", action="append", default=[], metavar="CORNER=FILE",
                        help="block figures of an earlier run, in place of a session")
    parser.add_argument("--odb", help="final layout database")
    parser.add_argument("--router", help="router command template ({script})")
    parser.add_argument("--load", type=float, default=0.015, help="output load in pF, as the SDC sets it")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    libraries = pairs(args.lib, "--lib")
    parasitics = pairs(args.spef, "--spef")
    tables = pairs(args.timing, "--timing")
    if not libraries:
        raise CheckError("no Liberty view given")

    failures, signals, async_inputs = check_pins(args)

    print(f"{'corner':5} {'figure':6} {'ports':>5} {'largest':>8}  port, in ns (difference in ps)")
    for corner, library in libraries.items():
        if corner not in tables:
            if corner not in parasitics:
                raise CheckError(f"no parasitics for the {corner} corner")
            table = os.path.join(args.out, f"view_check_{corner}.txt")
            log = os.path.join(args.out, f"view_check_{corner}.log")
            if os.path.exists(table):
                os.remove(table)
            env = {"CHECK_ODB": os.path.abspath(need_file(args.odb, "database")), "CHECK_CORNER": corner,
                   "CHECK_SPEF": os.path.abspath(need_file(parasitics[corner], "parasitics")),
                   "CHECK_REPORT": os.path.abspath(table)}
            status, _ = run(command_words(args.router, script=os.path.join(HERE, "view_check.tcl")),
                            log, args.timeout, env=env)
            if status != 0:
                raise CheckError(f"the {corner} session failed (exit {status}), log {log}")
            tables[corner] = table
        failures += check_corner(args, corner, library, tables[corner], signals, async_inputs)
    return finish(NAME, failures)


if __name__ == "__main__":
    main_guard(NAME, main)

#!/usr/bin/env python3
# ============================================================================
# reset_chain.py
# Repeater and spacing of a reset port's chain, derived from the wire and the
# cells at the slow corner
# ============================================================================
"""Derive the repeater chain of a reset that crosses the strip from its port.

A reset port on the west edge reaches its registers up to 2.2 mm east. Its
wire is cut into equal stages, each driven by one repeater. For each
candidate repeater and number of stages this script computes, at the slow
corner, the delay of one stage (the cell's delay from the Liberty tables at
the stage's input slew and load, plus the Elmore delay of the wire into the
next repeater's input) and the slew at the far end of the wire (the cell's
output slew and the wire's step response, ln 9 times its Elmore delay, added
in quadrature), repeated until the input slew of a stage equals the slew
that it hands on. The chain chosen has the least delay among those whose
far-end slew stays within the slew limit less the repair's margin.

The spacing that the flow uses is the stage length of least delay per
micron of the chosen repeater, found the same way over stage lengths of 50 um
to 3 mm; a wire of length D then gets ceil(D / spacing) stages.

The wire's resistance and capacitance per micron are inputs. They were
measured in the slow-corner extraction of a routed layout of the block, on
its longest straight net.

Prints the table and the choice; writes nothing.
"""

import argparse
import math
import re
import sys


def read_cells(liberty, names):
    """Input capacitance and the A to X tables of each buffer, in ns and pF."""
    text = open(liberty).read()
    cells = {}
    for name in names:
        match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
        if not match:
            sys.exit("reset_chain: no cell %s in %s" % (name, liberty))
        body = text[match.end():]
        end = re.search(r"\n  cell\s*\(", body)
        body = body[:end.start()] if end else body
        cap = re.search(r"pin\s*\(\s*\"?A\"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)", body)
        if not cap:
            sys.exit("reset_chain: no input capacitance of %s" % name)
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                              r"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\(([^;]+)\);", body)
            if not table:
                sys.exit("reset_chain: no %s table of %s" % (kind, name))
            slews = [float(v) for v in table.group(1).split(",")]
            loads = [float(v) for v in table.group(2).split(",")]
            rows = re.findall(r"\"([^\"]+)\"", table.group(3))
            values = [[float(v) for v in row.split(",")] for row in rows]
            if len(values) != len(slews) or any(len(row) != len(loads) for row in values):
                sys.exit("reset_chain: malformed %s table of %s" % (kind, name))
            tables[kind] = (slews, loads, values)
        cells[name] = (float(cap.group(1)), tables)
    return cells


def lookup(table, slew, load):
    """Bilinear interpolation, extrapolated linearly beyond the last points."""
    slews, loads, values = table

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = values[i][j] + tl * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + tl * (values[i + 1][j + 1] - values[i + 1][j])
    return low + ts * (high - low)


def stage(cell, length, r_um, c_um, slew_in):
    """Delay and far-end slew of one stage, the worse of rise and fall."""
    cap_in, tables = cell
    wire_c = c_um * length
    wire_elmore = r_um * length * (wire_c / 2.0 + cap_in)   # ohm * pF = ps
    load = wire_c + cap_in
    delay = max(lookup(tables["cell_rise"], slew_in, load), lookup(tables["cell_fall"], slew_in, load))
    slew_out = max(lookup(tables["rise_transition"], slew_in, load),
                   lookup(tables["fall_transition"], slew_in, load))
    wire_ns = wire_elmore * 1e-3
    far_slew = math.sqrt(slew_out ** 2 + (math.log(9.0) * wire_ns) ** 2)
    return delay + wire_ns, far_slew


def chain(cell, length, stages, r_um, c_um):
    """Steady-state stage delay and slew of a chain of equal stages."""
    step = length / stages
    slew = 0.1
    for _ in range(50):
        delay, far = stage(cell, step, r_um, c_um, slew)
        if abs(far - slew) < 1e-6:
            break
        slew = far
    return step, delay, far


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", required=True, help="cell Liberty of the slow corner")
    parser.add_argument("--cells", nargs="+", default=["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"])
    parser.add_argument("--length", type=float, required=True, help="wire from the port buffer to the tree, um")
    parser.add_argument("--r", type=float, required=True, help="wire resistance, ohm per um")
    parser.add_argument("--c", type=float, required=True, help="wire capacitance, fF per um")
    parser.add_argument("--slew-limit", type=float, required=True, help="the kit's slew limit, ns")
    parser.add_argument("--slew-margin", type=float, required=True, help="the repair's slew margin, percent")
    parser.add_argument("--max-stages", type=int, default=8)
    args = parser.parse_args()

    if args.length <= 0 or args.r <= 0 or args.c <= 0:
        sys.exit("reset_chain: length, r and c must be positive")
    cells = read_cells(args.liberty, args.cells)
    target = args.slew_limit * (1.0 - args.slew_margin / 100.0)
    c_pf = args.c * 1e-3

    print("# wire %.0f um, r %.3f ohm/um, c %.3f fF/um; far-end slew at most %.3f ns"
          % (args.length, args.r, args.c, target))
    print("%-14s %6s %9s %9s %9s %9s" % ("repeater", "stages", "spacing", "stage_ns", "total_ns", "slew_ns"))
    rows = []
    for name in args.cells:
        for stages in range(1, args.max_stages + 1):
            step, delay, far = chain(cells[name], args.length, stages, args.r, c_pf)
            rows.append((name, stages, step, delay, stages * delay, far))
            print("%-14s %6d %9.0f %9.3f %9.3f %9.3f" % (name, stages, step, delay, stages * delay, far))
    fitting = [row for row in rows if row[5] <= target]
    if not fitting:
        sys.exit("reset_chain: no chain keeps the slew within %.3f ns" % target)
    choice = min(fitting, key=lambda row: (row[4], row[1]))
    print("choice: %s, %d stages of %.0f um, %.3f ns, far-end slew %.3f ns"
          % (choice[0], choice[1], choice[2], choice[4], choice[5]))
    spacing = None
    for step in range(50, 3001, 10):
        _, delay, far = chain(cells[choice[0]], float(step), 1, args.r, c_pf)
        if far <= target and (spacing is None or delay / step < spacing[1] / spacing[0]):
            spacing = (step, delay, far)
    print("spacing: %s, %d um, %.3f ns per mm, far-end slew %.3f ns"
          % (choice[0], spacing[0], 1000.0 * spacing[1] / spacing[0], spacing[2]))


if __name__ == "__main__":
    main()

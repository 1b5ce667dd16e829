#!/usr/bin/env python3
# ============================================================================
# view_changes.py
# Largest changes between two releases' Liberty views of the block
# ============================================================================
"""Compare the Liberty views of two releases, corner by corner.

Each view's arcs are read at one input slew and one output load, as the view
check reads them (checks/view_check.py): the input setup and hold figures,
the output's late and early clock-to-output, and the clock insertion that
the views give as the clock pins' max and min clock tree paths. For each
corner and figure the script prints the largest change (new less old) with
its pin and clock, the number of figures that moved by more than the view
check's 10 ps, and pins found in one view only. Prints an RST table for the
integration notes' erratum; writes nothing.
"""

import argparse
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from view_check import read_liberty  # noqa: E402
from check_common import CheckError  # noqa: E402

KINDS = ("setup", "hold", "late", "early", "insertion_max", "insertion_min")
LABELS = {"setup": "input setup", "hold": "input hold", "late": "clock-to-output, late",
          "early": "clock-to-output, early", "insertion_max": "clock insertion, late",
          "insertion_min": "clock insertion, early"}
STEP_NS = 0.010


def clock_paths(path, slew):
    """Insertion of each clock pin: the max and min clock tree path arcs."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        for arc in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (max|min)_clock_tree_path;", arc)
            if not kind:
                continue
            values = {}
            for table, template, rows in re.findall(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", arc, re.S):
                numbers = [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?\d+)?", rows)]
                index = re.search(r"lu_table_template\(%s\) \{.*?index_1\(\"([^\"]+)\"\)" % template, text, re.S)
                if not index:
                    raise CheckError(f"{path}: no template {template}")
                axis = [float(v) for v in index.group(1).split(",")]
                at = max(0, min(len(axis) - 2, sum(1 for v in axis if v <= slew) - 1))
                share = (slew - axis[at]) / (axis[at + 1] - axis[at])
                values[table] = numbers[at] * (1 - share) + numbers[at + 1] * share
            if not values:
                raise CheckError(f"{path}: clock tree path of {name} without values")
            pick = max if kind.group(1) == "max" else min
            found[(name, name, "insertion_" + kind.group(1))] = pick(values.values())
    if not found:
        raise CheckError(f"{path}: no clock tree paths")
    return found


def figures(path, slew, load):
    arcs, pins = read_liberty(path, slew, load)
    arcs.update(clock_paths(path, slew))
    return arcs, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--new", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--slew", type=float, default=0.0966, help="input and clock slew, ns")
    parser.add_argument("--load", type=float, default=0.015, help="output load, pF")
    parser.add_argument("--old-name", default="Old", help="name of the old release in the table")
    parser.add_argument("--new-name", default="New", help="name of the new release in the table")
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="leave out the pins that match, for a table of the others")
    args = parser.parse_args()
    old = dict(item.split("=", 1) for item in args.old)
    new = dict(item.split("=", 1) for item in args.new)
    if set(old) != set(new):
        sys.exit("view_changes: the two releases name different corners")

    rows = []
    notes = []
    for corner in old:
        before, old_pins = figures(old[corner], args.slew, args.load)
        after, new_pins = figures(new[corner], args.slew, args.load)
        for name in sorted(old_pins ^ new_pins):
            notes.append(f"{corner}: pin {name} only in the {'old' if name in old_pins else 'new'} view")
        for skipped in [key for key in set(before) | set(after) if any(fnmatch.fnmatchcase(key[0], p) for p in args.skip)]:
            before.pop(skipped, None)
            after.pop(skipped, None)
        for kind in KINDS:
            keys = sorted(key for key in set(before) & set(after) if key[2] == kind)
            for key in sorted(key for key in set(before) ^ set(after) if key[2] == kind):
                notes.append(f"{corner}: {kind} of {key[0]} against {key[1]} only in the "
                             f"{'old' if key in before else 'new'} view")
            if not keys:
                raise CheckError(f"{corner}: no {kind} figures in both views")
            largest = max(keys, key=lambda key: abs(after[key] - before[key]))
            moved = sum(1 for key in keys if abs(after[key] - before[key]) > STEP_NS)
            rows.append((corner, LABELS[kind], len(keys), moved, largest, before[largest], after[largest]))

    print(f"Views compared at an input and clock slew of {args.slew} ns and an output load of {args.load} pF"
          + (f", without {', '.join(args.skip)}." if args.skip else "."))
    print()
    widths = (6, 24, 8, 8, 36, 8, 8, 9)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    heads = ("Corner", "Figure", "Figures", "Moved", "Largest change at",
             args.old_name + " ns", args.new_name + " ns", "Change")
    print("  ".join(text.ljust(width) for text, width in zip(heads, widths)).rstrip())
    print(rule)
    for corner, label, count, moved, key, was, now in rows:
        where = f"``{key[0]}``" if key[0] == key[1] else f"``{key[0]}`` ({key[1]})"
        print("  ".join(text.ljust(width) for text, width in zip(
            (corner, label, str(count), str(moved), where, f"{was:.3f}", f"{now:.3f}",
             f"{1000 * (now - was):+.0f} ps"), widths)).rstrip())
    print(rule)
    for note in notes:
        print(f"- {note}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sys.exit(f"view_changes: {error}")

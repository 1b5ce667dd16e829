#!/usr/bin/env python3
# ============================================================================
# eco_cells.py
# Cells that an ECO added, by stage, from two DEFs
# ============================================================================

"""Lists the cells of an ECO layout that its start layout lacks.

A cell counts as added when its name is in the ECO's DEF and not in the
start DEF, which is how the frozen-layout check counts it. Cells named by
the netlist stage's summary are the netlist edit, the rest were added by the
placement stage (pin buffers and repair). Fill, tap, decap and antenna cells
are left out. The lists are written as JSON for the layout picture.
"""

import argparse
import json
import re
import sys

PHYSICAL = re.compile(r"fill|decap|antenna|tap", re.I)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def unescape(name):
    return name.replace("\\", "")


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("FAIL eco_cells: %s has no COMPONENTS section" % path)
    return {unescape(name): master for name, master in COMPONENT.findall(section.group(1))
            if not PHYSICAL.search(master)}


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the start layout")
parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
parser.add_argument("--summary", required=True, help="netlist stage summary (JSON)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = components(args.start)
eco = components(args.eco)
with open(args.summary) as handle:
    summary = json.load(handle)

failures = []
for key in ("added_cells", "added_registers", "removed_cells"):
    if not summary.get(key):
        failures.append("FAIL eco_cells: the summary has no list %s" % key)
edit = {unescape(name) for name in summary.get("added_cells") or ()}
registers = {unescape(name) for name in summary.get("added_registers") or ()}

added = sorted(name for name in eco if name not in start)
removed = sorted(name for name in start if name not in eco)
if not added:
    failures.append("FAIL eco_cells: %s adds no cell to %s" % (args.eco, args.start))
missing = registers - set(added)
if missing:
    failures.append("FAIL eco_cells: %d new registers are not among the added cells (%s)"
                    % (len(missing), ", ".join(sorted(missing)[:5])))
for failure in failures:
    print(failure)
if failures:
    sys.exit(1)

lists = {
    "edit_cells": [name for name in added if name in edit],
    "stage_cells": [name for name in added if name not in edit],
    "added_registers": sorted(registers),
    "removed_cells": removed,
}
with open(args.out, "w") as handle:
    json.dump(lists, handle, indent=0)
print("eco_cells: %d added (%d netlist edit, %d placement stage), %d new registers, %d removed"
      % (len(added), len(lists["edit_cells"]), len(lists["stage_cells"]), len(registers), len(removed)))

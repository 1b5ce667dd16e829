# ============================================================================
# placement_map.py
# Picture of a placed DEF with cells coloured by unit
# ============================================================================

import argparse
import functools
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import unit_map

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--liberty", action="append", default=[])
parser.add_argument("--group", action="append", default=[], help="LABEL=UNIT[,UNIT..]")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# Colours of the groups in order, then the clock tree, the rest and the macros
COLOURS = [0x8fbce6, 0x1f4e9c, 0xf4b183, 0xb3361b, 0x2fa84f, 0x8e44ad, 0xc9a21c, 0x8c6d46]
CLOCK = 0x17becf
OTHER = 0xe0119d
MACRO = 0xbfbfbf

# Every cell takes the unit of its logic cone from the DEF's nets
masters = unit_map.load_library(args.liberty, args.lef)
try:
    result = unit_map.attribute(unit_map.read_def(args.def_file), masters)
except unit_map.UnitMapError as error:
    sys.exit("placement_map: %s" % error)
unit_of = dict(zip(result.netlist.names, result.units))
kinds = dict(zip(result.netlist.names, result.kinds))

with open(args.def_file) as handle:
    design = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design).groups()]
body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.S | re.M)
if not body:
    sys.exit("placement_map: the DEF has no COMPONENTS")

groups = []
for item in args.group:
    label, _, prefixes = item.partition("=")
    groups.append((label.replace("_", " "), tuple(prefixes.split(","))))
groups.append((unit_map.CLOCK_TREE, ()))
groups.append(("other", ()))
CLOCK_GROUP = len(groups) - 2
OTHER_GROUP = len(groups) - 1


@functools.lru_cache(maxsize=None)
def group_of(unit):
    """The group whose longest unit prefix holds the unit."""
    if unit == unit_map.CLOCK_TREE:
        return CLOCK_GROUP
    best, length = OTHER_GROUP, -1
    for index, (label, prefixes) in enumerate(groups[:CLOCK_GROUP]):
        for prefix in prefixes:
            inside = unit == prefix or (unit.startswith(prefix) and unit[len(prefix)] in ".[")
            if inside and len(prefix) > length:
                best, length = index, len(prefix)
    return best


layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")
regions = [db.Region() for _ in groups]
counts = [0] * len(groups)
macros = db.Region()
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body.group(1), re.M):
    name, master, x, y, orient = match.groups()
    name = unit_map.unescape(name)
    if kinds[name] == "physical":
        continue
    width, height = (round(value * units) for value in masters[master].lef_size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if kinds[name] == "macro":
        macros.insert(box)
        continue
    index = group_of(unit_of[name])
    regions[index].insert(box)
    counts[index] += 1

# Neighbouring cells merge into areas, which keeps the picture small
grow = round(2.0 * units)
properties = []
for index, region in enumerate(regions):
    layer = layout.layer(index + 1, 0)
    top.shapes(layer).insert(region.sized(grow).merged().sized(-grow))
    colour = CLOCK if index == CLOCK_GROUP else OTHER if index == OTHER_GROUP else COLOURS[index % len(COLOURS)]
    properties.append((index + 1, colour))
macro_layer = layout.layer(100, 0)
top.shapes(macro_layer).insert(macros)
properties.append((100, MACRO))
outline_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(db.Box(*die))

# A key below the die in two rows: a swatch in each group's colour, its name
# and its cell count
text_layer = layout.layer(102, 0)
columns = (len(groups) + 1) // 2
step = (die[2] - die[0]) // columns
swatch = round(30 * units)
for index, (label, prefixes) in enumerate(groups):
    x = die[0] + (index % columns) * step
    y = die[1] - round((55 + 50 * (index // columns)) * units)
    top.shapes(layout.layer(index + 1, 0)).insert(db.Box(x, y, x + 2 * swatch, y + swatch))
    text = db.Text("%s %s" % (label, format(counts[index], ",")), db.Trans(x + 3 * swatch, y))
    text.size = swatch
    top.shapes(text_layer).insert(text)

with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "placement.oas")
    layout.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    view.clear_layers()
    for number, colour in properties:
        node = lay.LayerProperties()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for number in (101, 102):
        node = lay.LayerProperties()
        node.source = f"{number}/0"
        node.frame_color = 0x000000
        node.fill_color = 0x000000
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units - 20, die[1] / units - 120, die[2] / units + 20, die[3] / units + 20))
    height = round(args.width * ((die[3] - die[1]) / units + 140) / ((die[2] - die[0]) / units + 40))
    view.save_image(args.out, args.width, height)
for (label, prefixes), number in zip(groups, counts):
    print("placement_map: %-20s %7d cells" % (label, number))
print(f"placement_map: wrote {args.out}")

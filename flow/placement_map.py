# ============================================================================
# placement_map.py
# Picture of a placed DEF with cells coloured by unit
# ============================================================================

import argparse
import functools
import json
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
parser.add_argument("--highlight", help="JSON file of cell lists drawn over muted units")
parser.add_argument("--highlight-key", action="append", default=[], help="KEY=LABEL, a list drawn on top")
parser.add_argument("--absent-key", action="append", default=[], help="KEY=LABEL, a list that must not be in the DEF")
parser.add_argument("--title")
args = parser.parse_args()

# Colours of the groups in order, then the clock tree, the rest and the macros
COLOURS = [0x8fbce6, 0x1f4e9c, 0xf4b183, 0xb3361b, 0x2fa84f, 0x8e44ad, 0xc9a21c, 0x8c6d46]
CLOCK = 0x17becf
OTHER = 0xe0119d
MACRO = 0xbfbfbf

# Highlighted lists in order, each with its colour, frame and marker size in
# microns. The markers are larger than the cells, which would be a pixel or
# less at the usual width.
HIGHLIGHTS = [(0xe3001b, 0xe3001b, 12.0), (0x1f4fe0, 0x1f4fe0, 12.0), (0xffd400, 0x000000, 26.0)]
MUTE_GREY = 0xd8d8d8
MUTE_SHARE = 0.35


def mute(colour):
    if not args.highlight:
        return colour
    channels = []
    for shift in (16, 8, 0):
        own, grey = colour >> shift & 0xff, MUTE_GREY >> shift & 0xff
        channels.append(round(MUTE_SHARE * own + (1 - MUTE_SHARE) * grey) << shift)
    return sum(channels)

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

# Lists of the highlight file; a cell named by several takes the last
failures = []
listed = {}
if args.highlight:
    with open(args.highlight) as handle:
        listed = json.load(handle)
if args.highlight and not args.highlight_key:
    failures.append("FAIL placement_map: no --highlight-key names a list to draw")


def listed_names(item):
    key, _, label = item.partition("=")
    if key not in listed:
        failures.append("FAIL placement_map: the highlight file holds no list %s" % key)
        return key, label.replace("_", " ") or key, set()
    names = {unit_map.unescape(name) for name in listed[key] or ()}
    if not names:
        failures.append("FAIL placement_map: the list %s is empty" % key)
    return key, label.replace("_", " ") or key, names


highlights = [listed_names(item) for item in args.highlight_key]
absents = [listed_names(item) for item in args.absent_key]
highlight_of = {}
for index, (key, label, names) in enumerate(highlights):
    for name in names:
        highlight_of[name] = index
found = set()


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
markers = [db.Region() for _ in highlights]
counts = [0] * len(groups)
macros = db.Region()
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body.group(1), re.M):
    name, master, x, y, orient = match.groups()
    name = unit_map.unescape(name)
    found.add(name)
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
    if name in highlight_of:
        mark = highlight_of[name]
        half = max(width, height, round(HIGHLIGHTS[mark % len(HIGHLIGHTS)][2] * units)) // 2
        centre = box.center()
        markers[mark].insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

# Every listed cell must be in the DEF
drawn = []
for key, label, names in highlights:
    missing = names - found
    if missing:
        failures.append("FAIL placement_map: %d of the %d cells of %s are not in the DEF (%s)"
                        % (len(missing), len(names), key, ", ".join(sorted(missing)[:5])))
    drawn.append(len(names & found))
for key, label, names in absents:
    if names & found:
        failures.append("FAIL placement_map: %d of the %d cells of %s are in the DEF (%s)"
                        % (len(names & found), len(names), key, ", ".join(sorted(names & found)[:5])))
for failure in failures:
    print(failure)
if failures:
    sys.exit(1)

# Neighbouring cells merge into areas, which keeps the picture small
grow = round(2.0 * units)
properties = []
for index, region in enumerate(regions):
    layer = layout.layer(index + 1, 0)
    top.shapes(layer).insert(region.sized(grow).merged().sized(-grow))
    colour = CLOCK if index == CLOCK_GROUP else OTHER if index == OTHER_GROUP else COLOURS[index % len(COLOURS)]
    properties.append((index + 1, mute(colour), mute(colour)))
macro_layer = layout.layer(100, 0)
top.shapes(macro_layer).insert(macros)
properties.append((100, mute(MACRO), mute(MACRO)))
outline_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(db.Box(*die))

# Highlights over the units
for index, region in enumerate(markers):
    fill, frame = HIGHLIGHTS[index % len(HIGHLIGHTS)][:2]
    top.shapes(layout.layer(200 + index, 0)).insert(region.merged())
    properties.append((200 + index, fill, frame))

# A key below the die in two rows, three with highlights: a swatch in each
# group's colour, its name and its cell count
entries = [(index + 1, label, counts[index]) for index, (label, prefixes) in enumerate(groups)]
entries += [(200 + index, label, drawn[index]) for index, (key, label, names) in enumerate(highlights)]
rows = 3 if highlights else 2
text_layer = layout.layer(102, 0)
columns = (len(entries) + rows - 1) // rows
step = (die[2] - die[0]) // columns
swatch = round(30 * units)
for position, (number, label, count) in enumerate(entries):
    x = die[0] + (position % columns) * step
    y = die[1] - round((55 + 50 * (position // columns)) * units)
    top.shapes(layout.layer(number, 0)).insert(db.Box(x, y, x + 2 * swatch, y + swatch))
    text = db.Text("%s %s" % (label, format(count, ",")), db.Trans(x + 3 * swatch, y))
    text.size = swatch
    top.shapes(text_layer).insert(text)

# What the highlights leave out, in a line below the key, and their counts
# in a title above the die
below = 120
if highlights:
    hidden = ["%s %s (not in the DEF)" % (format(len(names), ","), label) for key, label, names in absents]
    note = "Units muted." + (" Not drawn: " + ", ".join(hidden) + "." if hidden else "")
    text = db.Text(note, db.Trans(die[0], die[1] - round((70 + 50 * rows) * units)))
    text.size = swatch
    top.shapes(text_layer).insert(text)
    below = 105 + 50 * rows
above = 20
if args.title:
    title = args.title.replace("_", " ")
    if highlights:
        title += ": " + ", ".join("%s %s" % (format(count, ","), label) for (key, label, names), count in zip(highlights, drawn))
    text = db.Text(title, db.Trans(die[0], die[3] + round(30 * units)))
    text.size = swatch
    top.shapes(text_layer).insert(text)
    above = 110

with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "placement.oas")
    layout.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    view.clear_layers()
    for number, fill, frame in properties:
        node = lay.LayerProperties()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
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
    view.zoom_box(db.DBox(die[0] / units - 20, die[1] / units - below, die[2] / units + 20, die[3] / units + above))
    height = round(args.width * ((die[3] - die[1]) / units + below + above) / ((die[2] - die[0]) / units + 40))
    view.save_image(args.out, args.width, height)
for (label, prefixes), number in zip(groups, counts):
    print("placement_map: %-20s %7d cells" % (label, number))
for (key, label, names), number in zip(highlights, drawn):
    print("placement_map: highlight %s, %d of %d listed cells drawn" % (key, number, len(names)))
for key, label, names in absents:
    print("placement_map: %s, %d listed cells, none in the DEF" % (key, len(names)))
print(f"placement_map: wrote {args.out}")

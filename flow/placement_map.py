# ============================================================================
# placement_map.py
# Picture of a placed DEF with cells coloured by module
# ============================================================================

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--group", action="append", default=[], help="LABEL=PREFIX[,PREFIX..]")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# Colours of the groups in order, then the rest and the macros
COLOURS = [0x2f6fd0, 0xd04a2f, 0x2fa84f, 0xc9a21c, 0x8e44ad, 0x17a2b8, 0xe67e22]
OTHER = 0x707070
MACRO = 0xbfbfbf

sizes = {}
for lef in args.lef:
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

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
    groups.append((label, tuple(prefixes.split(","))))

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")
regions = [db.Region() for _ in range(len(groups) + 1)]
macros = db.Region()
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body.group(1), re.M):
    name, master, x, y, orient = match.groups()
    if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("RM_"):
        macros.insert(box)
        continue
    plain = name.replace("\\", "")
    index = next((number for number, (label, prefixes) in enumerate(groups) if plain.startswith(prefixes)), len(groups))
    regions[index].insert(box)

# Neighbouring cells merge into areas, which keeps the picture small
grow = round(2.0 * units)
properties = []
for index, region in enumerate(regions):
    layer = layout.layer(index + 1, 0)
    top.shapes(layer).insert(region.sized(grow).merged().sized(-grow))
    properties.append((index + 1, COLOURS[index % len(COLOURS)] if index < len(groups) else OTHER))
macro_layer = layout.layer(100, 0)
top.shapes(macro_layer).insert(macros)
properties.append((100, MACRO))
outline_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(db.Box(*die))

# A key below the die: a swatch in each group's colour and its name
text_layer = layout.layer(102, 0)
step = (die[2] - die[0]) // max(1, len(groups) + 1)
swatch = round(30 * units)
for index, (label, prefixes) in enumerate(groups + [("other", ())]):
    x = die[0] + index * step
    y = die[1] - round(55 * units)
    top.shapes(layout.layer(index + 1, 0)).insert(db.Box(x, y, x + 2 * swatch, y + swatch))
    text = db.Text(label, db.Trans(x + 3 * swatch, y))
    text.size = swatch
    top.shapes(text_layer).insert(text)

with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "placement.gds")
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
    view.zoom_box(db.DBox(die[0] / units - 20, die[1] / units - 70, die[2] / units + 20, die[3] / units + 20))
    height = round(args.width * ((die[3] - die[1]) / units + 90) / ((die[2] - die[0]) / units + 40))
    view.save_image(args.out, args.width, height)
print(f"placement_map: wrote {args.out}")

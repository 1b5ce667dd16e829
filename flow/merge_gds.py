# ============================================================================
# merge_gds.py
# GDS of the block from its DEF and the cells' GDS
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Cells come in as empty shells and take their shapes from the GDS files
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
for gds in args.gds:
    layout.read(gds)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Every cell that the block places must have come with shapes. The SRAMs
# hold empty bit-cell shells of their own, which are left alone.
used = set(top.each_child_cell())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells have no shapes, such as {', '.join(empty[:5])}")

layout.write(args.out)
print(f"merge_gds: wrote {args.out} with {len(used)} kinds of cell")

#!/usr/bin/env python3
# GDS of the routed top

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Build one library of the partition's layout and the kit's cells
# The partition's GDS already holds the kit's cells that it uses. Taking a
# kit cell a second time would give it a renamed copy, so only the cells that
# the partition lacks are added from the kit.
library = db.Layout()
library.read(args.partition)
partition_tops = [cell.name for cell in library.top_cells()]
print(f"stream: read {args.partition} with top cell {partition_tops}")
kit = db.Layout()
kit.read(args.cells)
added = 0
for cell in kit.each_cell():
    if library.cell(cell.name) is None:
        library.create_cell(cell.name).copy_tree(cell)
        added += 1
print(f"stream: added {added} kit cells from {args.cells}")

# Read the DEF with the kit's layer map, taking every cell from the library
# The LEF files are named in full, because the technology file would look for
# them beside the DEF and drop the vias without an error if it missed them.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = args.map
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = [library]
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)

# Check the result before writing it
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"stream: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
used = {layout.cell(index).name for index in top.called_cells()}
known = {cell.name for cell in library.each_cell()}
# Vias of one definition may come from both levels, so only a renamed cell counts
renamed = sorted(name for name in used if "$" in name and not name.startswith("VIA"))
if renamed:
    sys.exit(f"stream: {len(renamed)} cells were renamed on a clash, such as {renamed[:5]}")
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if name not in known and not name.startswith("VIA"))
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout, such as {missing[:5]}")
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    sys.exit(f"stream: {len(empty)} cells are empty, such as {empty[:5]}")
if not any(name.startswith("VIA") for name in used):
    sys.exit("stream: the layout has no vias")
for name in partition_tops:
    if name not in placed:
        sys.exit(f"stream: the partition cell {name} is not placed")
print(f"stream: {top.name} places {len(placed)} cells, {len(used)} with those inside them")

# Write without timestamps, so that the same DEF always gives the same file
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"stream: wrote {args.out}")

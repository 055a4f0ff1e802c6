#!/usr/bin/env python3
# GDS of a routed block

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Load the cell layouts
cell_layouts = []
cell_names = set()
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    cell_names.update(cell.name for cell in layout.each_cell())
    print(f"stream: read {path}")

# Read the DEF with the kit's layer map, taking every macro from its GDS
# The LEF files are named in full, because the technology file would look for
# them beside the DEF and drop the vias without an error if it missed them.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)

# Check the result before writing it
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"stream: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
used = {layout.cell(index).name for index in top.called_cells()}
via_cells = {name for name in used if name.startswith("VIA_")}
missing = sorted(name for name in used - via_cells if name not in cell_names)
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout, such as {missing[:5]}")
placed = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    sys.exit(f"stream: {len(empty)} cells are empty, such as {empty[:5]}")
if not via_cells:
    sys.exit("stream: the layout has no vias")
print(f"stream: {top.name} uses {len(used) - len(via_cells)} cells and {len(via_cells)} vias")

# Write without timestamps, so that the same DEF always gives the same file
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"stream: wrote {args.out}")

#!/usr/bin/env python3
"""Stream a final DEF to GDS with the cells' and blocks' own layouts merged in."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology of the platform")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[], help="layouts to merge")
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# The DEF reader fills in cells from their LEF. Those shapes are dropped
# and the real layouts read in, except for the vias that the reader made.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} is empty, as allowed")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(args.out, save)
print(f"gds: wrote {args.out} with {result.cells()} cells")

"""Streams a routed block to GDS: the DEF's wiring with the cells' and macros' own layouts."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the LEF files are named with their full paths, since the technology file would look for them beside the DEF
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = args.map
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"{args.def_file} holds no cell {args.design}")

# the cells read from LEF are emptied and filled again from the GDS files, vias and fill kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in args.gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.design).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} faults, no GDS written")

result.write(args.out)
print(f"{args.out}: {sum(1 for _ in result.each_cell())} cells")

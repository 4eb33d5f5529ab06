import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
parser.add_argument("--top", required=True)
parser.add_argument("def_file")
parser.add_argument("out_file")
args = parser.parse_args()

# LAYOUT FROM DEF
# Cells come in as empty shells, to be filled from their own layouts.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# CELL LAYOUTS
for path in args.gds:
    layout.read(path)

# CHECKS
# A cell without a layout stops the merge unless it is one of the allowed abstracts.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            continue
        empty.append(cell.name)
if empty:
    sys.exit(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Only the design and what it instantiates go out.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(args.out_file)
print(f"wrote {args.out_file}: {layout.cells()} cells")

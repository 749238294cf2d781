import argparse
import pathlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file", type=pathlib.Path)
parser.add_argument("gds_file", type=pathlib.Path)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, type=pathlib.Path, help="the platform's KLayout technology")
parser.add_argument("--lef", action="append", default=[], type=pathlib.Path)
parser.add_argument("--cells", action="append", default=[], type=pathlib.Path, help="GDS of the cell libraries")
parser.add_argument("--no-layout", default="", help="cells that have no GDS and stay empty, as a pattern")
args = parser.parse_args()

# LEF AND DEF
# The technology's layer map is kept, and the LEF paths are given whole, because the
# technology file counts relative ones from the DEF's folder and drops the vias without
# an error when they miss.
for path in [args.def_file, args.tech, *args.lef, *args.cells]:
    if not path.is_file():
        sys.exit(f"gds: {path} is missing")
tech = db.Technology()
tech.load(str(args.tech))
options = tech.load_layout_options
options.lefdef_config.lef_files = [str(path.resolve()) for path in args.lef]
layout = db.Layout()
layout.read(str(args.def_file), options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# The cells that the DEF reader drew from their LEF are emptied and filled from the
# libraries' GDS, so that every cell stays an instance of its own layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.cells:
    layout.read(str(path))

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(args.top).copy_tree(top)

# CHECKS
errors = []
allowed = re.compile(args.no_layout) if args.no_layout else None
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
for name in empty:
    if allowed and allowed.fullmatch(name):
        print(f"gds: {name} has no layout and stays empty")
    else:
        errors.append(f"{name} has no layout in any library")
for cell in stream.each_cell():
    if cell.name != args.top and cell.parent_cells() == 0:
        errors.append(f"{cell.name} is placed nowhere")
vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA"))
if not vias:
    errors.append("the layout holds no via cells")
if errors:
    for error in errors:
        print(f"gds: {error}")
    sys.exit(1)

stream.write(str(args.gds_file))
print(f"gds: {args.gds_file} written, {stream.cells()} cells, {vias} via cells")

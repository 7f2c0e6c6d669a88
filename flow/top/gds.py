import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--allow-empty", default="$^")
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL LAYOUTS
cell_layouts = []
for path in args.cells:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF WITH CELLS FROM GDS
# Every macro takes its cell from the GDS files. The lane's abstract would otherwise stay an empty cell, since the
# reader draws no LEF geometry for it. Subcells that two GDS files share by name (the SRAMs' bit cells, vias) are
# kept apart under new names.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# MIRRORED BLOCKS
# The reader mirrors a block taken from GDS about its DEF location without moving it back by the block's width, so
# the block lands one width away. DEF places the lower left corner of the turned outline there, and the block's
# cell starts at its origin, so each block instance is moved until its outline starts at that point.
for instance in list(top.each_inst()):
    if instance.cell.name not in args.blocks:
        continue
    box = instance.bbox()
    origin = instance.trans.disp
    shift = db.Vector(origin.x - box.left, origin.y - box.bottom)
    if shift != db.Vector(0, 0):
        instance.transform(db.Trans(shift))

# EMPTY CELLS
allowed = re.compile(args.allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not allowed.fullmatch(cell.name.split("$")[0]):
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

layout.write(args.out)
print(f"{args.out}: top {top.name}, {len(list(top.called_cells()))} cells")

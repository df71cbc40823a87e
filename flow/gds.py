import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("output")
arguments = parser.parse_args()

# DESIGN
# Cells of the LEF libraries are read as empty placeholders, which the cell layouts below fill.
layout = db.Layout()
options = db.LoadLayoutOptions()
options.lefdef_config.map_file = arguments.map
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001
layout.read(arguments.def_file, options)

# CELL LAYOUTS
# A cell that is already drawn, such as a via, takes the layout's version whole rather than adding to it.
for path in arguments.gds:
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, options)

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if empty:
    sys.exit(f"gds: no layout for {', '.join(empty)}")
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: {arguments.def_file} has no cell {arguments.top}")

# The libraries' unused cells go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# No time stamps, so that the same layout gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.output, options)
print(f"gds: {arguments.output}, {sum(1 for _ in top.each_child_cell())} cells under {arguments.top}")

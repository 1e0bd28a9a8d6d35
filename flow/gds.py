import re
import sys

import pya

# Run in KLayout with -rd def_file=, lyt=, lefs=, cells=, empty=, top=, out=.
# The LEF paths of the platform's technology file count from the DEF's folder, which
# loses the vias of a DEF read from anywhere else, so every LEF is given in full here.


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("def_file", "lyt", "lefs", "cells", "empty", "top", "out"):
    if name not in globals():
        fail(f"no -rd {name}=")

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = cells.split()
# Cells come from the kit's GDS, by their FOREIGN names, and stay instances.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF has no cell {top}")

# CELLS WITHOUT A LAYOUT
# Only the macro may stay empty. Any other cell without shapes is a missing layout.
allowed = re.compile(empty)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        if not allowed.fullmatch(cell.name):
            missing.append(cell.name)
for cell in layout.each_cell():
    if allowed.fullmatch(cell.name):
        cell.clear_shapes()
if missing:
    fail(f"{len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

# SUPPLY AND SIGNAL WIRES
shapes = 0
for index in layout.layer_indexes():
    shapes += top_cell.begin_shapes_rec(index).at_end() is False
if not shapes:
    fail("the top cell has no shapes")
instances = top_cell.child_instances()
if instances < 1000:
    fail(f"the top cell holds only {instances} instances")

layout.write(out)
print(f"gds: {out} with {instances} instances in {top}, {len(layout.top_cells())} top cells")

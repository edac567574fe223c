#!/usr/bin/env python3
# Small layout pair of kit cells, changed in metal only

import argparse
import os
import sys

import klayout.db as db

CELLS = ["INVx2_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "INVx2_ASAP7_75t_R"]
SITE = 0.054
ROW = 0.270
M2 = (20, 0)
V1 = (21, 0)

parser = argparse.ArgumentParser(description="a row of kit cells as the released layout, and a copy with one more M2 wire")
parser.add_argument("folder", help="folder to write reference.gds and changed.gds into")
parser.add_argument("--cells", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                                                    "gds", "asap7sc7p5t_28_R_220121a.gds"), help="the kit's cell GDS")
parser.add_argument("--top", default="base_layers_pair")
args = parser.parse_args()

# Read the kit's cells
if not os.path.isfile(args.cells):
    sys.exit(f"base_layers_pair: no cell GDS {args.cells}")
layout = db.Layout()
layout.read(args.cells)
for name in CELLS:
    if not layout.has_cell(name):
        sys.exit(f"base_layers_pair: {args.cells} has no cell {name}")
print(f"base_layers_pair: read {len(set(CELLS))} cells from {args.cells}")

# Place the cells in one row, the second row flipped, with M2 wires over them
top = layout.create_cell(args.top)
x = 0.0
for row in range(2):
    for index, name in enumerate(CELLS):
        cell = layout.cell(name)
        width = cell.bbox().width() * layout.dbu
        if row == 0:
            trans = db.DTrans(db.DTrans.R0, db.DVector(x, 0.0))
        else:
            trans = db.DTrans(db.DTrans.M0, db.DVector(x, 2 * ROW))
        instance = top.insert(db.DCellInstArray(cell.cell_index(), trans))
        instance.set_property(1, f"cell_{row}_{index}")
        x += round(width / SITE) * SITE
    x = 0.0
m2 = layout.layer(*M2)
v1 = layout.layer(*V1)
top.shapes(m2).insert(db.DBox(0.0, 0.090, 1.500, 0.108))
top.shapes(m2).insert(db.DBox(0.0, 0.450, 1.500, 0.468))

# Keep only the cells under the top
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
os.makedirs(args.folder, exist_ok=True)
reference = os.path.join(args.folder, "reference.gds")
layout.write(reference, options)
print(f"base_layers_pair: wrote {reference}, {top.child_instances()} cells in two rows")

# Add one wire on M2 and its via down to M1, as a change in metal would
top.shapes(m2).insert(db.DBox(0.200, 0.180, 0.900, 0.198))
top.shapes(v1).insert(db.DBox(0.200, 0.180, 0.218, 0.198))
changed = os.path.join(args.folder, "changed.gds")
layout.write(changed, options)
print(f"base_layers_pair: wrote {changed}, one more M2 wire and V1 via")

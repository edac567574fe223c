#!/usr/bin/env python3
# Top layout with one standard cell moved

import argparse
import os
import re
import sys

import klayout.db as db

LOGIC_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser(description="copy of a GDS with one standard cell of the top moved")
parser.add_argument("good", help="GDS to copy")
parser.add_argument("bad", help="GDS to write, which may be the same file")
parser.add_argument("--top", help="top cell (default: the only top cell)")
parser.add_argument("--instance", help="instance to move (default: the lowest, then leftmost logic cell)")
parser.add_argument("--dx", type=float, default=0.054, help="move in x, um (default: one placement site)")
parser.add_argument("--dy", type=float, default=0.0, help="move in y, um (0.270 is one row)")
args = parser.parse_args()

# Read the layout
layout = db.Layout()
layout.read(args.good)
if args.top:
    if not layout.has_cell(args.top):
        sys.exit(f"cell_moved: {args.good} has no cell {args.top}")
    top = layout.cell(args.top)
elif len(layout.top_cells()) == 1:
    top = layout.top_cell()
else:
    sys.exit(f"cell_moved: {args.good} has several top cells; name one with --top")
print(f"cell_moved: read {args.good}, top cell {top.name}")

# Pick the instance, by name or as the lowest logic cell of the top
candidates = []
for instance in top.each_inst():
    master = instance.cell.name
    name = instance.property(1)
    if args.instance is not None:
        if name == args.instance:
            candidates.append(instance)
    elif LOGIC_CELL.search(master) and not PHYSICAL_CELL.match(master) and not str(name).startswith("spare_"):
        candidates.append(instance)
if not candidates:
    sys.exit(f"cell_moved: no {'instance ' + args.instance if args.instance else 'logic cell'} placed in {top.name}")
instance = min(candidates, key=lambda each: (each.trans.disp.y, each.trans.disp.x))

# Move it
before = instance.trans.disp.to_dtype(layout.dbu)
shift = db.Vector(round(args.dx / layout.dbu), round(args.dy / layout.dbu))
if shift == db.Vector(0, 0):
    sys.exit("cell_moved: the move rounds to nothing")
instance.transform(db.Trans(shift))
after = instance.trans.disp.to_dtype(layout.dbu)
print(f"cell_moved: moved {instance.property(1)} ({instance.cell.name}) from {before.x:.3f},{before.y:.3f} "
      f"to {after.x:.3f},{after.y:.3f} um")

# Write through a temporary file, so that the copy may replace its source
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
temporary = f"{args.bad}.part"
layout.write(temporary, options)
os.replace(temporary, args.bad)
print(f"cell_moved: wrote {args.bad}")

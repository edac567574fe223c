# GDS merge

import os
import sys

import klayout.db as db


def paths(name):
    return os.environ[name].split()


def black_box(name):
    return any(name.startswith(prefix) for prefix in paths("STREAM_BLACK_BOXES"))


# Read the layout with the platform's layer map and every LEF by its full path.
# The technology file's own LEF list counts from the DEF's folder, which drops the vias of a DEF read from elsewhere.
technology = db.Technology()
technology.load(os.environ["STREAM_TECHNOLOGY"])
options = technology.load_layout_options
options.lefdef_config.lef_files = paths("STREAM_LEFS")
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.top_cell()
print(f"stream: read {os.environ['STREAM_DEF']}, top cell {top.name}")

# Collect the cells that the cell libraries draw
library_cells = set()
for gds in paths("STREAM_GDS"):
    library = db.Layout()
    library.read(gds)
    library_cells.update(cell.name for cell in library.each_cell())

# Empty every placed master of the LEFs, so that only its drawn view is kept
masters = set()
for lef in paths("STREAM_LEFS"):
    with open(lef) as text:
        masters.update(line.split()[1] for line in text if line.startswith("MACRO "))
placed = set()
for instance in top.each_inst():
    if instance.cell.name in masters:
        placed.add(instance.cell.name)
missing = sorted(name for name in placed if name not in library_cells and not black_box(name))
if missing:
    sys.exit(f"stream: no drawn view of {len(missing)} masters: {' '.join(missing[:10])}")
for name in placed:
    layout.cell(name).clear()

# Merge the drawn cells and drop the library cells that nothing places.
# A later file replaces a cell of the same name, since a block's GDS carries its own copies of the library cells.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in paths("STREAM_GDS"):
    layout.read(gds, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
boxes = sorted(name for name in placed if black_box(name))
print(f"stream: {len(placed) - len(boxes)} masters drawn, black boxes {' '.join(boxes)}")

# Write the GDS
# Write no time stamps, so that the same layout always streams to the same bytes
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["STREAM_OUT"], save)
print(f"stream: wrote {os.environ['STREAM_OUT']}")

import os
import re
import sys

import klayout.db as db

def_file = os.path.abspath(globals()["def"])
lef_files = [os.path.abspath(name) for name in lefs.split()]
cell_files = [os.path.abspath(name) for name in cells.split()]
empty_allowed = re.compile(globals().get("allow_empty") or "^$")

# LEF paths are made absolute, because those of a .lyt count from the DEF's folder, and a GDS
# streamed from elsewhere then loses its vias with only a warning.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_files

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS WITHOUT LAYOUT

used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used if layout.cell(name).is_empty() and not empty_allowed.search(name))
if missing:
    print(f"gds merge: {len(missing)} cells have no layout in the kit's GDS: {' '.join(missing[:20])}")
    sys.exit(1)

# VIAS
# The kit's cells hold no via above V1, so a layout with wires and none of V2 to V5 (GDS layers
# 25, 35, 45 and 55 in the platform's map) has lost them.

via_shapes = 0
for number in (25, 35, 45, 55):
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        via_shapes += 1
        shapes.next()
if not via_shapes:
    print("gds merge: the layout has no via above V1")
    sys.exit(1)

layout.write(out)
print(f"gds merge: {out} with {len(used)} cells and {via_shapes} vias on V2 to V5")

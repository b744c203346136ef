"""Streams the final DEF to GDS with the cells' and memories' own layouts in place of their LEF
views. Usage: stream_gds.py LYT DEF GDS LEF... -- CELL_GDS..."""
import sys
from pathlib import Path

import klayout.db as db

lyt, def_file, gds_file, *rest = sys.argv[1:]
split = rest.index("--")
lef_files = [str(Path(name).resolve()) for name in rest[:split]]
cell_gds = [str(Path(name).resolve()) for name in rest[split + 1:]]

# LAYER MAP
# The platform's map puts pins on the drawing and pin purposes (datatypes 0 and 2) and their
# names on the text purpose (25), which the kit's decks read.
tech = db.Technology()
tech.load(lyt)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = str(Path(lyt).parent / "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

# CHECKS
# Every placed master must have come from a GDS file, not from its LEF outline alone.
top = layout.top_cell()
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
allowed_empty = "RM_IHPSG13_1P_BITKIT_"
missing = [name for name in empty if not name.startswith(allowed_empty)]
if missing:
    sys.exit(f"stream: cells without layout: {', '.join(sorted(missing)[:20])}")

layout.write(gds_file)
print(f"stream: {top.name} with {len(list(top.each_child_cell()))} masters to {gds_file}")

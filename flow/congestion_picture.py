"""Congestion map of a global route: every gcell edge over its capacity, shaded by the tracks
that it lacks, over the die, the memories and the register file's region."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

outline_file, congestion_file, picture = sys.argv[1:4]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")


def box(values):
    x1, y1, x2, y2 = (float(v) for v in values)
    return db.DBox(x1, y1, x2, y2)


# OUTLINES
outline_layers = {"die": layout.layer(1, 0), "macro": layout.layer(2, 0), "region": layout.layer(3, 0)}
for line in open(outline_file):
    kind, *values = line.split()
    top.shapes(outline_layers[kind]).insert(box(values[-4:]))

# OVERFLOW
# Shades by tracks short on the edge: 1, 2, 3 to 4, 5 and more
levels = [layout.layer(10 + level, 0) for level in range(4)]
pattern = re.compile(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
edges = 0
for match in pattern.finditer(open(congestion_file).read()):
    short = int(match.group(1))
    level = 0 if short <= 1 else 1 if short == 2 else 2 if short <= 4 else 3
    top.shapes(levels[level]).insert(box(match.groups()[1:]))
    edges += 1

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [(outline_layers["die"], "#000000", 1), (outline_layers["macro"], "#7f7f7f", 1),
          (outline_layers["region"], "#0050ff", 1), (levels[0], "#ffd000", 0), (levels[1], "#ff8000", 0),
          (levels[2], "#ff2000", 0), (levels[3], "#800000", 0)]
for index, color, hollow in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1800, 600)
print(f"congestion picture: {edges} gcell edges over capacity, {picture}")

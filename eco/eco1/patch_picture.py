"""Picture of an ECO's patch: the ECO DEF around the patch nets, their wires in colour over the
unchanged wiring of Metal1 to Metal3 and the cells' outlines. PICTURE_AREA_NETS can name the
nets whose wires set the area, and PICTURE_MARGIN its margin in um (15).
Usage: patch_picture.py LYT DEF PATCH_NETS PICTURE LEF..."""
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

lyt, def_file, patch_list, picture, *lef_files = sys.argv[1:]
# DEF escapes brackets in names, and the reader drops the escapes.
patch_names = {name.replace("\\", "") for name in open(patch_list).read().split()}
area_names = {name.replace("\\", "") for name in os.environ.get("PICTURE_AREA_NETS", "").split()} or patch_names
margin = float(os.environ.get("PICTURE_MARGIN", "15"))

# DEF WITH NET NAMES
tech = db.Technology()
tech.load(lyt)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = str(Path(lyt).parent / "sg13g2.map")
config.lef_files = [str(Path(name).resolve()) for name in lef_files]
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "net"
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# AREA
# The extent of the area nets' wires, with the margin
routing = {name: layout.find_layer(number, 0) for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30))}
area = db.Box()
patch_shapes = []
for name, index in routing.items():
    if index is None:
        sys.exit(f"patch picture: no {name} drawing layer in the DEF's layout")
    for shape in top.shapes(index).each():
        properties = dict(layout.properties(shape.prop_id)) if shape.prop_id else {}
        if properties.get("net") in area_names:
            area += shape.bbox()
        if properties.get("net") in patch_names:
            patch_shapes.append((name, shape.bbox()))
if area.empty():
    sys.exit("patch picture: no wire of an area net found")
area = area.enlarged(int(margin / layout.dbu))
patch_shapes = [(name, box) for name, box in patch_shapes if box.overlaps(area)]

# PICTURE LAYOUT
picture_layout = db.Layout()
picture_layout.dbu = layout.dbu
cell = picture_layout.create_cell("eco1_patch")
layers = {}
for kind in ("cells", "Metal1", "Metal2", "Metal3", "patch_Metal1", "patch_Metal2", "patch_Metal3"):
    layers[kind] = picture_layout.layer(len(layers) + 1, 0)
for instance in top.each_inst():
    box = instance.bbox()
    if box.overlaps(area) and not instance.cell.name.startswith("VIA"):
        cell.shapes(layers["cells"]).insert(box & area)
for name, index in routing.items():
    for shape in top.shapes(index).each_overlapping(area):
        cell.shapes(layers[name]).insert(shape.bbox() & area)
for name, box in patch_shapes:
    cell.shapes(layers["patch_" + name]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.clear_layers()
styles = [("cells", "#c8c8c8", True), ("Metal1", "#e0e0ff", False), ("Metal2", "#d0ecd0", False),
          ("Metal3", "#f0dcc0", False), ("patch_Metal1", "#2040ff", False), ("patch_Metal2", "#00a000", False),
          ("patch_Metal3", "#ff6000", False)]
for kind, color, hollow in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    properties.source_cellview = 0
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(area.left * layout.dbu, area.bottom * layout.dbu, area.right * layout.dbu, area.top * layout.dbu))
view.save_image(picture, 900, int(900 * area.height() / area.width()))
print(f"patch picture: {len(patch_shapes)} patch wire shapes in {area.width() * layout.dbu:.0f} x {area.height() * layout.dbu:.0f} um, {picture}")

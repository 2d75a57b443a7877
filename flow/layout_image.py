import sys

import klayout.db as db
import klayout.lay as lay

gds_file = sys.argv[1]
image_file = sys.argv[2]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# MACRO OUTLINES
# The SRAM macros have no layout, so their outlines are drawn from the LEF sizes.
macro_sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_64x64": (8.36, 28.0)}
outline_layer = layout.layer(200, 0)
for instance in top.each_inst():
    size = macro_sizes.get(instance.cell.name)
    if size:
        box = db.DBox(0, 0, size[0], size[1]).transformed(instance.dcplx_trans)
        top.shapes(outline_layer).insert(box)

# PICTURE LAYERS
# Metals M3 to M7 and the macro outlines. The M2 rails and the M8 and M9 straps would hide the rest.
layers = [
    ("30/0", 0x50C050),
    ("40/0", 0xE0A030),
    ("50/0", 0xC050C0),
    ("60/0", 0x30B0C0),
    ("70/0", 0xD04040),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for source, color in layers:
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerProperties()
outline.source = "200/0"
outline.frame_color = 0x000000
outline.dither_pattern = 1
outline.width = 2
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1000, 1200)

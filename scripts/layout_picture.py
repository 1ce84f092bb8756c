# ============================================================================
# layout_picture.py
# Small PNG picture of a routed GDS
# ============================================================================

# Usage: $PYTHON_EXE scripts/layout_picture.py IN.gds OUT.png WIDTH_PIXELS
# Draws the metal layers M2 to M7 of the kit's GDS numbering (20, 30, 40, 50,
# 60 and 70, datatype 0) of the whole hierarchy and writes a picture
# WIDTH_PIXELS wide, in the layout's proportions.

import sys

import klayout.lay as lay

gds, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
metals = {20: 0x4060c0, 30: 0x40a040, 40: 0xc0a030, 50: 0xc04040, 60: 0x9050c0, 70: 0x30b0b0}

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
index = view.load_layout(gds, False)
view.clear_layers()
for number, colour in metals.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
bbox = view.cellview(index).layout().top_cell().dbbox()
height = max(1, int(width * bbox.height() / bbox.width()))
view.zoom_box(bbox)
view.save_image(picture, width, height)
print(f"layout picture: {picture}, {width} x {height} pixels, from {gds}")

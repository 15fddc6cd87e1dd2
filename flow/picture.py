# ==============================================================================
# picture.py : layout picture from instance boxes for the README
# ==============================================================================

import sys
import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Kinds in drawing order, with fill color and whether the fill is solid
styles = {
    "die":      (0x000000, False),
    "cell":     (0x7cb87c, True),
    "flop":     (0xe0a030, True),
    "tap":      (0x707070, True),
    "blockage": (0xd06060, False),
    "macro":    (0x4a6fa5, True),
    "pin":      (0xd02020, True),
}

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(styles)}

with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        # Pins are thin: grow them so that they show at this scale
        if kind == "pin":
            box = box.enlarged(600)
        canvas.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (kind, (color, solid)) in enumerate(styles.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color if kind != "cell" else 0x4f8f4f
    properties.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 840)

# ==============================================================================
# routed_picture.py : routed block picture from the final GDS
# ==============================================================================

# Colors, also drawn as a legend below the die: power grid very light grey,
# M1 light grey, SRAM macros light blue with a navy outline, M2 blue, M3 red,
# M4 green, M5 orange, M6 purple, M7 teal. M8 and M9 carry only the grid.
#
#   klayout -zz -r flow/routed_picture.py -rd gds=6_final.gds -rd png=routed.png
#   $PYTHON_EXE flow/routed_picture.py 6_final.gds routed.png

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file = globals().get("gds") or sys.argv[1]
png_file = globals().get("png") or sys.argv[2]
width    = 1600

# ------------------------------------------------------------------------------
# Layer numbers and styles
# ------------------------------------------------------------------------------

# The GDS was written with the LEF/DEF layer map of the kit technology file
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
layer_map = open(os.path.join(kit, "KLayout", "asap7.lyt")).read()
numbers = {name: (int(layer), int(datatype))
           for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map)}
numbers.update(SRAM=(1000, 0), power=(1001, 0), legend=(1002, 0))

# Name, fill, frame, dither pattern (0 solid, 1 hollow, 2 half, 3 quarter).
# Wires are thinner than a pixel and show only their frame, which is therefore
# a lighter tint of the fill.
styles = [
    ("power",   0xf2f2f2, 0xf2f2f2, 0),
    ("M1",      0xe4e4e4, 0xe4e4e4, 0),
    ("SRAM",    0xc6dbef, 0x08306b, 0),
    ("M2",      0x1f5fd0, 0x6f9be6, 2),
    ("M3",      0xd62728, 0xe77d7e, 2),
    ("M4",      0x2ca02c, 0x80c680, 2),
    ("M5",      0xff8c00, 0xffba66, 2),
    ("M6",      0x8e44ad, 0xbb8fce, 2),
    ("M7",      0x00a0a0, 0x66c6c6, 2),
    ("DIEAREA", 0x000000, 0x000000, 1),
    ("legend",  0x000000, 0x000000, 0),
]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
layer = {name: layout.layer(*numbers[name]) for name, *_ in styles}

# ------------------------------------------------------------------------------
# SRAM outlines
# ------------------------------------------------------------------------------

# The SRAM models have no layout, so each empty cell gets its LEF size as a box
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        lef = open(os.path.join(kit, "lef", cell.name + ".lef")).read()
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
        if size is None:
            sys.exit(f"routed_picture: no SIZE in the LEF of {cell.name}")
        cell.shapes(layer["SRAM"]).insert(db.DBox(0, 0, float(size[1]), float(size[2])))

# ------------------------------------------------------------------------------
# Power grid apart from signal routing
# ------------------------------------------------------------------------------

# Straps and rails carry their net name, and the grid's via arrays are the only
# vias with sizes in their cell names
metals = [layout.layer(*numbers[f"M{level}"]) for level in range(1, 10)]
for metal in metals:
    signal = db.Shapes()
    for shape in top.shapes(metal).each():
        (top.shapes(layer["power"]) if shape.property(1) in ("VDD", "VSS") else signal).insert(shape)
    top.shapes(metal).assign(signal)
for cell in layout.each_cell():
    if re.match(r"VIA_\w+?_\d+_\d+_", cell.name):
        for metal in metals:
            cell.move(metal, layer["power"])

# ------------------------------------------------------------------------------
# Legend below the die
# ------------------------------------------------------------------------------

die = top.dbbox()
glyphs = db.TextGenerator.default_generator()
x, y = die.left, die.bottom - 16
for name, *_ in styles[:9]:
    swatch = db.Region(db.DBox(x, y, x + 8, y + 8).to_itype(layout.dbu))
    top.shapes(layer[name]).insert(swatch)
    top.shapes(layer["legend"]).insert(swatch - swatch.sized(-400))
    label = glyphs.text(name.upper(), layout.dbu, 8).moved(db.DVector(x + 11, y).to_itype(layout.dbu))
    top.shapes(layer["legend"]).insert(label)
    x += 24 + label.bbox().width() * layout.dbu

# ------------------------------------------------------------------------------
# View and image
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# Entries later in the list are drawn on top
for name, fill, frame, dither in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/%d@1" % numbers[name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
area = top.dbbox().enlarged(4, 4)
height = round(width * area.height() / area.width())
view.save_image_with_options(png_file, width, height, 0, 3, 0, area, False)
print(f"routed_picture: wrote {png_file} ({width} x {height})")

# ==============================================================================
# picture.py : changed nets over the routed derivative
# ==============================================================================

# Every other signal wire of the ECO's GDS is drawn light grey, the wires of
# the changed nets in their layer's colour with a wide frame on top, over the
# west part of the die where the cone lies. The supply grid is left out.
#
#   $PYTHON_EXE eco/s6_eco/picture.py 6_final.gds fault_eco_cone.txt changes.png

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, cone_file, png_file = sys.argv[1:4]
window = db.DBox(4, 88, 44, 141)
width = 1400

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

lines = open(cone_file).read().splitlines()
if "nets touched" not in " ".join(lines):
    sys.exit(f"picture: {cone_file} lists no touched nets")
start = next(i for i, line in enumerate(lines) if line.startswith("nets touched"))
changed = {line.strip().replace("\\", "") for line in lines[start + 1:] if line.strip()}
if len(changed) != int(lines[start].split()[-1]):
    sys.exit(f"picture: {cone_file} gives {lines[start].split()[-1]} nets and lists {len(changed)}")

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
layer_map = open(os.path.join(kit, "KLayout", "asap7.lyt")).read()
numbers = {name: (int(layer), int(datatype))
           for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map)}

colours = {"M2": 0x1f5fd0, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0xff8c00, "M6": 0x8e44ad, "M7": 0x00a0a0}
light = 0xdedede

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
found = set()
styles = []
for name, full in colours.items():
    metal = layout.layer(*numbers[name])
    bold = layout.layer(2000 + int(name[1]), 0)
    kept = db.Shapes()
    for shape in top.shapes(metal).each():
        net = str(shape.property(1) or "").replace("\\", "")
        if net in ("VDD", "VSS"):
            continue
        if net in changed:
            top.shapes(bold).insert(shape)
            found.add(net)
        else:
            kept.insert(shape)
    top.shapes(metal).assign(kept)
    styles.append(("%d/%d@1" % numbers[name], light, light, 0, 1))
    styles.append(("%d/0@1" % (2000 + int(name[1])), full, full, 0, 3))

# The grid's via arrays are the only cells with sizes in their names
for cell in layout.each_cell():
    if re.match(r"VIA_\w+?_\d+_\d+_", cell.name):
        cell.clear()

# Nets that keep only a tie cell have no wire to show
missing = {net for net in changed - found if not net.startswith("net") and not net.endswith("_low")}
if missing:
    sys.exit(f"picture: no wire of {sorted(missing)} in {gds_file}")

# ------------------------------------------------------------------------------
# View and image
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for source, fill, frame, dither, frame_width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(width * window.height() / window.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, window, False)
print(f"picture: {len(found)} of {len(changed)} changed nets drawn, {png_file} ({width} x {height})")

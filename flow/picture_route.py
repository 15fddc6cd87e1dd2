# ==============================================================================
# picture_route.py : routed layout picture from the final DEF for the README
# ==============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ["L", "R", "SL"]]
lefs += [os.path.join(kit, "lef", f"{macro}.lef") for macro in ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x28"]]
for path in lefs:
    if not os.path.isfile(path):
        sys.exit(f"picture: missing LEF {path}")

# Signal wires only: the supply grid would hide them
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_pins = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_routing = True
config.produce_via_geometry = False
config.create_other_layers = True

layout = db.Layout()
layout.read(def_file, options)

# Layers by name, lower layers drawn first; macro outlines hatched on top
styles = [("M2", 0x9ab8d8), ("M3", 0x7cb87c), ("M4", 0xe0a030), ("M5", 0xc06090), ("M6", 0x5080c0), ("M7", 0xd04040)]
found = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
missing = [name for name, _ in styles if name not in found]
if missing:
    sys.exit(f"picture: no routing on {', '.join(missing)} in {def_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for name, color in styles:
    info = found[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.name} {info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerPropertiesNode()
outline.source = "1000/0@1"
outline.fill_color = 0x303030
outline.frame_color = 0x303030
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 840)
print(f"picture: wrote {png_file}")

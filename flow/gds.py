# ==============================================================================
# gds.py : final DEF and kit cell layouts merged into one GDS
# ==============================================================================

import os
import re
import sys

import klayout.db as db

# Usage: gds.py DEF GDS TOP
def_file, gds_file, top_name = sys.argv[1:4]

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["L", "R", "SL"]
macros = ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x28"]

# The SRAM models ship a LEF and no layout, so their cells stay empty
empty_allowed = re.compile(r"^(fakeram|fakeregfile)")

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------

# LEF paths are given whole: the technology file's relative ones count from the
# DEF's folder, and a wrong one loses every via with a warning only
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lefs += [os.path.join(kit, "lef", f"{macro}.lef") for macro in macros]
for path in lefs:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing LEF {path}")

technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Short end segments of a wire are kept as drawn: unjoined, the reader dropped
# four of them on M2 in run signoff-2
options.lefdef_config.joined_paths = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# Cells drawn from LEF are emptied for their kit layouts; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ------------------------------------------------------------------------------
# Kit layouts
# ------------------------------------------------------------------------------

for flavor in flavors:
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

errors = 0
for cell in merged.each_cell():
    if cell.name == top_name:
        continue
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

instances = sum(1 for _ in merged.cell(top_name).each_inst())
print(f"gds: {instances} instances in {top_name}, {merged.cells()} cells")
if errors:
    sys.exit(f"gds: {errors} errors")

# The name may end in .tmp, so the format is given
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
merged.write(gds_file, save_options)
print(f"gds: wrote {gds_file}")

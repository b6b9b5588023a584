import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The technology's LEF paths count from the DEF's folder, and a DEF read from
# elsewhere loses its vias without an error, so every LEF is given in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lefs = ["asap7_tech_1x_201209.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += ["fakeram_256x64.lef", "fakeram_256x128.lef"]
config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]

# cells from the kit's GDS in place; the SRAMs have none and stay empty
cell_libraries = []
for vt in ("L", "R", "SL"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))
    cell_libraries.append(library)
config.macro_layouts = cell_libraries
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_path, options)

top = layout.top_cell()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeram"):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for %s" % ", ".join(sorted(set(missing))[:20]))

layout.write(gds_path)
print("gds: %s, %d cells, top %s" % (gds_path, layout.cells(), top.name))

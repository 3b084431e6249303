# Stream out: the routed DEF with the kit's cell and macro layouts

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macro = "RM_IHPSG13_1P_512x64_c2_bm_bist"
cell_layouts = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", macro + ".gds"),
]

# Layers and views as the kit's technology file gives them
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", macro + ".lef"),
]
lefdef.macro_layout_files = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed master must come from the kit's layouts, not from its LEF.
# The reader makes the vias into cells of their own (VIA_*).
drawn = set()
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
masters = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in masters - drawn if not name.startswith("VIA_"))
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing))

layout.write(gds_file)
print(f"gds: {top.name} with {top.child_cells()} masters written to {gds_file}")

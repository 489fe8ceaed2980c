# GDS of the routed block, with the cells' own layouts in place of their LEF abstracts

import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
lefs = (os.environ["LAYOUT_TECH_LEF"].split() + os.environ["SC_LEF"].split()
        + os.environ["ADDITIONAL_LEFS"].split())
def_file, gds_file = sys.argv[1:3]

# layers and units of the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The cells' GDS replaces what the DEF reader drew from their abstracts.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_FILES"].split():
    layout.read(path, cell_options)

# The SRAM's GDS holds empty placeholder cells of its bit-cell kit; any other empty cell is a
# layout that was not found.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.cell_index() != top.cell_index()
           and not placeholder.match(cell.name) and not cell.name.startswith("VIA_")]
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)[:20]))

layout.write(gds_file)
print(f"merge_gds: {gds_file}, top {top.name}, {layout.cells()} cells")

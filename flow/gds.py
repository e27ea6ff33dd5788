import os
import sys

import klayout.db as db

# ARGUMENTS
def_file, top_name, out_file = sys.argv[1:4]
lef_files = os.environ["GDS_LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# DEF WITH ITS LEF VIEWS
# The LEF paths are given whole, because a technology file's own LEF paths count from the DEF's folder, and vias go
# missing with only a warning when they do not resolve.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# CELL LAYOUTS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

# CHECKS
errors = 0
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT") and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
via_cells = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA"))
print(f"gds: {output.cells()} cells, {via_cells} via cells")
if via_cells == 0:
    print("gds: no via cells, so the DEF's vias did not resolve")
    errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")
# The stream carries no date, so that a rebuild of the same layout gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(out_file, save_options)
print(f"gds: wrote {out_file}")

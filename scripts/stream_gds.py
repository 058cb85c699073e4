import os
import sys

import klayout.db as db

design, def_file, gds_out = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# TECHNOLOGY
# LEF paths are given absolute, since the technology file would look for them beside the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(sram, "lef", macro + ".lef") for macro in macros
]

# DEF AND CELL LAYOUTS
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# Some cells of the SRAM layouts are empty in the kit's own GDS; only others count as missing.
kit_gds = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [os.path.join(sram, "gds", macro + ".gds") for macro in macros]
kit_empty = set()
for path in kit_gds:
    layout.read(path)
    source = db.Layout()
    source.read(path)
    kit_empty |= {cell.name for cell in source.each_cell() if cell.is_empty()}

# TOP CELL ONLY
out = db.Layout()
out.dbu = layout.dbu
top = out.create_cell(design)
top.copy_tree(layout.cell(design))
empty = [cell.name for cell in out.each_cell() if cell.is_empty() and cell.name != design and cell.name not in kit_empty]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))
orphans = [cell.name for cell in out.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit("orphan cells: " + " ".join(orphans[:20]))
out.write(gds_out)
print(f"wrote {gds_out}: {sum(1 for _ in out.each_cell())} cells")

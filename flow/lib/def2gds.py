"""Stream a routed DEF to GDS with the kit's cell layouts, through the platform's KLayout technology."""
import os
import sys

import klayout.db as db

design, def_file, gds_file = sys.argv[1:4]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "R", "SL"]

# The technology's LEF path counts from the DEF's folder, so we give absolute paths instead
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours
]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells from LEF are emptied and filled again from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    sys.exit(f"def2gds: no layout for {len(empty)} cells, such as {empty[:5]}")

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
output.write(gds_file)
print(f"def2gds: wrote {gds_file}")

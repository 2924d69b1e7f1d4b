"""Stream a routed DEF to GDS with the kit's cell layouts, through the platform's KLayout technology."""
import argparse
import fnmatch
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", action="append", default=[], help="macro abstract")
parser.add_argument("--gds", action="append", default=[], help="macro layout")
parser.add_argument("--empty", action="append", default=[], help="pattern of macros that have no layout")
args = parser.parse_args()

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "R", "SL"]

# The technology's LEF path counts from the DEF's folder, so we give absolute paths instead
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours
] + [os.path.abspath(lef) for lef in args.lef]

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)

# Cells from LEF are emptied and filled again from the kit's and the macros' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
# A macro's layout is copied under its own cell, so that its vias and cells never merge with
# the top's cells of the same name
for gds in args.gds:
    source = db.Layout()
    source.read(gds)
    macro = source.top_cell()
    target = layout.cell(macro.name)
    if target is None:
        raise SystemExit(f"def2gds: {gds} holds {macro.name}, which the design does not use")
    target.copy_tree(macro)


def allowed_empty(name):
    return any(fnmatch.fnmatch(name, pattern) for pattern in args.empty)


empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not allowed_empty(cell.name)]
if empty:
    raise SystemExit(f"def2gds: no layout for {len(empty)} cells, such as {empty[:5]}")

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.design).copy_tree(top)
# Written under another name first and without time stamps, so that a stopped run leaves no
# GDS behind and a rebuild gives the same bytes
partial = os.path.splitext(args.gds_file)[0] + ".part.gds"
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(partial, options)
os.replace(partial, args.gds_file)
print(f"def2gds: wrote {args.gds_file}")

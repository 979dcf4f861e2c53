# ============================================================================
# stream.py : GDS of a routed DEF with cell and block layouts
# ============================================================================

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "SL", "R"]
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in flavours]

# Layer map and reader options of the kit's technology file. Its LEF paths
# count from the DEF's folder, so they are given here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
block_lefs = [path for path in macro_lef.split(",") if path]
block_gds = [path for path in macro_gds.split(",") if path]
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + block_lefs

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

# Cells
# The DEF reader draws each cell from its LEF abstract. Those are emptied
# and filled from the kit's GDS, which merges into cells of the same name.
masters = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
        cell.clear()
        masters.add(cell.name)

for file in cell_gds:
    layout.read(file)

# Hardened blocks come from their own GDS, which also holds the kit cells
# inside them. Those are read over the equal cells already there.
if block_gds:
    overwrite = pya.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for file in block_gds:
        layout.read(file, overwrite)

empty = sorted(name for name in masters if layout.cell(name).is_empty())
if empty:
    raise SystemExit(f"stream: no layout for {', '.join(empty)}")

for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell_rec(index)

if len(layout.top_cells()) != 1:
    raise SystemExit("stream: more than one top cell")

# Without the library's dates the same DEF gives the same bytes, so a top
# run can take a tile run from another build of the same commit.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"stream: {top.name} with {len(masters)} cell masters, {top.child_instances()} instances")

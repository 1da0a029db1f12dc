# GDS of the top: the DEF's wires and vias, the cells' own layouts and each partition's GDS
# klayout -zz -r gds_merge.py -rd def_file=... -rd gds_file=... -rd views=DIR,DIR -rd partition_gds=FILE,FILE
# The partitions stand in the DEF as their abstracts (views/NAME.lef). Where a partition has its
# final GDS, its cell takes that layout; where it has none yet, its cell stays empty and the
# merge says so. The SRAM's LEF is an abstract with no layout, as in the partitions.
import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform_dir, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef")]
# A partition is named by the one LEF in its views folder, not by the folder: a patched port
# group's views stand in port_group_NAME/views and still describe the master port_group. The
# GDS files pair with the views folders in order; a trailing folder may have no GDS yet.
partitions = {}
view_dirs = views.split(",")
gds_paths = [p for p in partition_gds.split(",") if p]
if len(gds_paths) > len(view_dirs):
    print(f"error: {len(gds_paths)} partition GDS files for {len(view_dirs)} views folders")
    sys.exit(1)
for index, view_dir in enumerate(view_dirs):
    lefs = sorted(entry for entry in os.listdir(view_dir) if entry.endswith(".lef"))
    if len(lefs) != 1:
        print(f"error: {view_dir} holds {len(lefs)} LEF files, not one")
        sys.exit(1)
    name = lefs[0][:-len(".lef")]
    lef_files.append(os.path.join(view_dir, lefs[0]))
    partitions[name] = gds_paths[index] if index < len(gds_paths) else None
cell_gds_files = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell("xbar")

# Cells from their own GDS; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

# Each partition from its GDS. The same cells and vias stand in it, drawn alike, so its cells
# overwrite those of the same name.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name, path in sorted(partitions.items()):
    if path is None:
        print(f"partition {name}: no final GDS yet, its cell stays an abstract")
        continue
    layout.read(path, overwrite)
    print(f"partition {name}: {path}")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell("xbar").copy_tree(top_cell)

faults = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if cell.name == "fakeram_256x128" or (cell.name in partitions and partitions[cell.name] is None):
            print(f"empty cell {cell.name}: an abstract without layout")
        else:
            print(f"error: cell {cell.name} has no layout")
            faults += 1
# No time stamps in the library header, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"wrote {gds_file}: {merged.cells()} cells, {faults} faults")
sys.exit(1 if faults else 0)

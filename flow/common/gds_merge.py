# GDS of a routed partition: the DEF's wires and vias with the cells' own layouts
# klayout -zz -r gds_merge.py -rd def_file=... -rd gds_file=... -rd top=...
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's
# folder, so we name the LEFs by their full paths; a DEF streamed without them loses its vias.
# The SRAM's LEF is an abstract with no layout behind it, so its cell stays empty in the GDS,
# as in the platform's own flow, and sign-off takes it as a black box.
import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform_dir, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef")]
cell_gds_files = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
empty_allowed = re.compile(r"fakeram_256x128$")

# DEF with the technology's reader options
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells from their own GDS; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

# The top cell's tree alone, without the library's unused cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

faults = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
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

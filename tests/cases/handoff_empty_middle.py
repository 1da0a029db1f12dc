# klayout -zz -r handoff_empty_middle.py -rd gds_file=... -rd out_file=...
# Copy of the slice's GDS whose middle stage holds nothing, as if its own GDS had not been merged
import pya

layout = pya.Layout()
layout.read(gds_file)
index = layout.cell_by_name("middle_stage")
if index is None:
    raise RuntimeError(f"{gds_file} has no middle_stage cell")
middle = layout.cell(index)
middle.prune_subcells()
middle.clear_shapes()
layout.write(out_file)

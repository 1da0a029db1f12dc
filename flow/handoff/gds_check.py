# klayout -zz -r gds_check.py -rd gds_file=... -rd result=...
# The slice's GDS as an integrator gets it: one top cell on the outline, with the partitions and
# SRAMs placed in it. The SRAM's cell is empty, because the kit has an abstract of it and no
# layout; every other cell must hold shapes.
import pya

EXPECTED = {"port_group": 4, "middle_stage": 1, "fakeram_256x128": 32}
EMPTY_ALLOWED = {"fakeram_256x128"}
OUTLINE_UM = 417.192
BEYOND_UM = 0.023

lines = []
faults = []
layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "xbar":
    faults.append(f"top cells {[cell.name for cell in tops]}, not xbar alone")
else:
    top = tops[0]
    box = top.dbbox()
    lines.append(f"top cell xbar, extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    if box.left < -BEYOND_UM or box.bottom < -BEYOND_UM or box.right > OUTLINE_UM + BEYOND_UM or box.top > OUTLINE_UM + BEYOND_UM:
        faults.append(f"extent {box} reaches more than {BEYOND_UM} um past the outline")
    if box.right < OUTLINE_UM or box.top < OUTLINE_UM:
        faults.append(f"extent {box} does not fill the outline")

    counts = {}
    instances = top.begin_instances_rec()
    while not instances.at_end():
        name = layout.cell(instances.inst_cell().cell_index()).name
        if name in EXPECTED:
            counts[name] = counts.get(name, 0) + 1
        instances.next()
    for name, count in EXPECTED.items():
        lines.append(f"{name}: {counts.get(name, 0)} placed")
        if counts.get(name, 0) != count:
            faults.append(f"{name} placed {counts.get(name, 0)} times, not {count}")

    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    for name in empty:
        if name in EMPTY_ALLOWED:
            lines.append(f"{name}: empty, the kit has no layout of it")
        else:
            faults.append(f"cell {name} is empty")

with open(result, "w") as out:
    for line in lines:
        out.write(f"gds {line}\n")
    for fault in faults:
        out.write(f"FAIL: gds: {fault}\n")
    out.write(f"gds: {'FAIL' if faults else 'PASS'}\n")

# The status test's port group: the released layout patched with spare cells, a FIFO's filled
# flag on spare output 0. Only its equivalence is run.
include = "signoff/port_group.limits.toml"
design = "build/port_group_status_out/port_group_status_out.json"

[files]
synth = "build/port_group_status_out/synth.v"
def = "build/port_group_status_out/final.def"
gds = "build/port_group_status_out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_group_func.sdc"]
vars = { SCAN_ENABLE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/port_group_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Spare ports
# The test drives spare output 0; the inputs stay unread and the other outputs held low, as released.
[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare input of the partition, which a later metal-only fix may join to the spare group beside its pin"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare output of the partition, held low until a later metal-only fix drives it from the spare group beside its pin"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop after the floorplan and stitches the chains after placement, and scan_en is also the clock gates' test enable"

# Against the release
# The cells, fill, pins and outline stay as released, and so do the layers above the partition's
# routing (M7 to M9 and their vias), which the top owns. Wires and vias up to M6 may change,
# since the patch rewires spare cells that the release placed.
[frozen]
start = "build/port_group/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare cells are rewired and only the nets whose pins change are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The router rips up neighbours of the nets that it routes again: at most 1% of the port
# group's 31,621 routed nets may change
[[goal]]
figure = "nets_rerouted"
max = 320

# Ports at the top's pins
# Ingress and read ports meet top pins: the group sees the top's pin budget plus 100 ps for the
# top's buffer and wire.
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Port budgets
# Every port is registered inside the group, which keeps a quarter of the period. The top's wires
# and the far register take the other three quarters, in both modes.
[[timing.port]]
name = "*"
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

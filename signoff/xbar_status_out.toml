# The status test's top: group 0's spare output 0 registered on a spare flop and driven to the
# middle stage's spare input 1, with the status test's port group in all four copies. Only its
# equivalence is run.
include = ["signoff/xbar.limits.toml", "signoff/xbar_feed_points.toml"]
design = "build/xbar_status_out/xbar_status_out.json"

[files]
synth = "build/xbar_status_out/synth.v"
def = "build/xbar_status_out/final.def"
gds = "build/xbar_status_out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_func.sdc"]
vars = { SCAN_ENABLE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/xbar_shift.sdc"]

# Bank SRAM
# The banks stand inside the groups, and the bench simulates them with this model.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Hardened partitions
# The patched port group: its views rebuilt from the patched layout, and its own run
[[macro]]
name = "port_group"
lef = "build/port_group_status_out/views/port_group.lef"
gds = "build/port_group_status_out/final.gds"
lib = { slow = "build/port_group_status_out/views/port_group_slow.lib", typical = "build/port_group_status_out/views/port_group_typical.lib", fast = "build/port_group_status_out/views/port_group_fast.lib" }
report = "build/signoff/port_group_status_out/report.json"

[[macro]]
name = "middle_stage"
lef = "build/middle_stage/views/middle_stage.lef"
gds = "build/middle_stage/final.gds"
lib = { slow = "build/middle_stage/views/middle_stage_slow.lib", typical = "build/middle_stage/views/middle_stage_typical.lib", fast = "build/middle_stage/views/middle_stage_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow adds scan at every level after synthesis and the top joins its own segments to the partitions' chains, while scan_en is also the clock gates' test enable"

# Scan inputs in the functional mode
# Each scan_in port feeds one partition's scan_in straight. The functional mode cuts setup on
# these paths (constraints/xbar_func.sdc), which makes the ports asynchronous here: with scan_en
# at 0 they move no register, as each partition's equivalence with the RTL shows. Shift mode
# times them as data.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_group*.scan_in", "u_middle.scan_in"]
modes = ["func"]
reason = "scan input, unused while scan_en is 0 in this mode; shift mode times it as data"

# Against the release
# The cells, fill, pins and outline stay as released, and so does the supply grid on M8 and M9.
# Wires and vias up to M7, the top's signal layers, may change, since the patch rewires spare
# cells that the release placed.
[frozen]
start = "build/xbar/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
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

# The router rips up neighbours of the nets that it routes again: at most 1% of the top's 41,450
# nets may change
[[goal]]
figure = "nets_rerouted"
max = 410

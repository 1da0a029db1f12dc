include = ["signoff/xbar.limits.toml", "signoff/xbar_feed_points.toml"]
design = "designs/xbar.json"

[files]
synth = "build/xbar/synth.v"
def = "build/xbar/final.def"
gds = "build/xbar/final.gds"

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
[[macro]]
name = "port_group"
lef = "build/port_group/views/port_group.lef"
gds = "build/port_group/final.gds"
lib = { slow = "build/port_group/views/port_group_slow.lib", typical = "build/port_group/views/port_group_typical.lib", fast = "build/port_group/views/port_group_fast.lib" }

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

# Cells' power at the workload
# Release 1.1's own cells drew 23.29 mW at the workload (run r17). The slice's share is planned in
# the port group's configuration.
[[goal]]
figure = "cells_power_mw"
value = "power_mw - macro_power_mw"
max = 18.8

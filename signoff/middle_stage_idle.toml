# Middle stage on the testbench's idle run: the level's configuration, with power on that run
include = "signoff/middle_stage.limits.toml"
design = "designs/middle_stage.json"

[files]
synth = "build/middle_stage/synth.v"
def = "build/middle_stage/final.def"
gds = "build/middle_stage/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/middle_stage_func.sdc"]
vars = { SCAN_ENABLE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/middle_stage_shift.sdc"]

# Bank SRAM model
# The middle stage holds no SRAM, but the top's bench that tests it simulates the groups' banks.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Spare ports
# They stand on the edge that faces the top's logic, each beside a spare group inside, so that a
# later metal-only fix that needs one more bit between this block and the top needs no new pin.
[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare input for a metal-only fix: nothing reads it until a fix joins it to a spare group beside its pin"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare output for a metal-only fix: held low until a fix drives it from a spare group beside its pin"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop after the floorplan and stitches the chains after placement"

# Port budgets
# Every port is registered inside the middle stage, which keeps a quarter of the period. The top's
# wires and the far register take the other three quarters, in both modes.
[[timing.port]]
name = "*"
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Power on the idle run
# A recorded figure, not a target: the bench's idle run (designs/*.json) in place of the workload.
# The window (the whole run), the corner (typical) and the SRAM estimate stay as the level's
# configuration and limits give them. Its goal on the cells' power at the workload is left out.
[power]
workload = "test=idle"

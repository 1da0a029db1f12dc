# Constraints that the slice's timing models are written from
# The port budgets are left out, as the model counts its arcs from the pins. The clock's
# uncertainty is set to 0, so that the model's minimum period holds none of it: the hand-off
# constraints add it once. scan_en is left free, so that the model keeps the shift paths' arcs
# as well as the functional ones.
set period 909
set ::TIMING_VIEW 1
source [file join [file dirname [info script]] .. .. constraints common.tcl]
set_clock_uncertainty 0 [get_clocks clk]

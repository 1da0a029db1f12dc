# Middle stage ECO
source [file join [file dirname [info script]] setup.tcl]

# ECO margins
# The wires are extracted, so setup keeps only 5 of the 10 ps that the earlier stages hold for
# wires to come, for the router's changes around the new cells. Hold keeps the earlier stages'
# 5 ps, which flat timing across the levels takes (a block's hold read 4 to 6 ps worse there).
set eco_setup_margin 5
set eco_hold_margin 5

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

# The port group's functional constraints with one misspelt port, which matches nothing
source [file join [file dirname [info script]] .. .. constraints port_group_func.sdc]
set_output_delay {*}$outside -max $across [get_ports rd_dta]

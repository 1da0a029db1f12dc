# The port group's functional constraints without the read data's output delays, as if their
# line were lost: every rd_data pin is then an unconstrained endpoint
source [file join [file dirname [info script]] .. .. constraints port_group_func.sdc]
unset_output_delay {*}$outside [get_ports rd_data]

set period 10000
source [file join [file dirname [info script]] common.tcl]

# Scan enable
# Shift mode holds scan_en high, so that every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

set period 10000
source [file join [file dirname [info script]] common.tcl]

# Scan enable
# Shift mode holds scan_en high, so that every flop takes its scan input and the
# clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# Bank SRAMs
# The SRAM has a typical view only, so it takes twice the usual derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
# As in the functional mode, the group keeps a quarter of the period inside.
set across [expr {0.75 * $period}]
set_input_delay {*}$outside -max $across [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $across [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

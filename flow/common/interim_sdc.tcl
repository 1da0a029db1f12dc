# Stand-in constraints while constraints/LEVEL_func.sdc is missing: tclsh interim_sdc.tcl LEVEL FILE
lassign $argv level file
set period 909
set port_delay [expr {0.75 * $period}]
set out [open $file w]
puts $out "# Stand-in for constraints/${level}_func.sdc, written by flow/common/interim_sdc.tcl"
puts $out "create_clock -name clk -period $period \[get_ports clk\]"
puts $out "set_clock_uncertainty -setup 27 \[get_clocks clk\]"
puts $out "set_clock_uncertainty -hold 8 \[get_clocks clk\]"
puts $out "set inputs \[delete_from_list \[all_inputs\] \[get_ports clk\]\]"
puts $out "set_input_delay $port_delay -clock clk \$inputs"
puts $out "set_output_delay $port_delay -clock clk \[all_outputs\]"
puts $out "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \$inputs"
puts $out "set_load 4 \[all_outputs\]"
close $out

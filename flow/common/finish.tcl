# Final files of a routed partition: database, DEF, netlist and parasitics
# The GDS is merged from final.def afterwards, and the views are written from final.odb.

read_db $build_dir/4_recover.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

# Tool-only settings for this stage, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) finish.tcl]
if {[file exists $hook]} {
    source $hook
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Parasitics a corner
# ASAP7 has one set of extraction rules, so the three files hold the same extraction.
extract_routed $build_dir/final.def [lmap corner {slow typical fast} {file join $build_dir final_$corner.spef}]

# Static IR drop, fed over the M6 pins as the top's grid feeds them
# Cell powers come from the timer's default activity, sign-off's from its own: with the port
# group's link strip unfed, sign-off read 4.09% where this read 1.36%.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -voltage_file $build_dir/reports/final_ir_$net.csv
}

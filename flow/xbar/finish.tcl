# Final files of the top: database, DEF, netlist and parasitics
# The GDS is merged from final.def with the partitions' own GDS afterwards (gds_merge.py).
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] views.tcl]

read_db $build_dir/4_route.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

# Tool-only settings for this stage, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) xbar finish.tcl]
if {[file exists $hook]} {
    source $hook
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Parasitics a corner
# ASAP7 has one set of extraction rules, so the three files hold the same extraction.
extract_routed $build_dir/final.def [lmap corner {slow typical fast} {file join $build_dir final_$corner.spef}]

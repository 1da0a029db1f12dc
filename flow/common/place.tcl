# Placement stage shared by the partitions

read_db $build_dir/1_floorplan.odb
load_timing

# Tool-only settings for this stage, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) place.tcl]
if {[file exists $hook]} {
    source $hook
}

# First global placement, then the chains by location
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers, repair and legal rows
# The chains are not placed again: a second global placement let the scan nets pull port
# registers away from their pins. Every port gets a buffer beside its pin, which sign-off
# asks for and which drives the pin in place of a small flop. The fanout bound gives
# scan_en, the reset and the write selects their buffer trees. Port buffers are LVT: the
# tool's pick, an SLVT one, took the middle stage to 31% SLVT against a limit of 32%, and
# RVT ones cost 40 ps on its output ports.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def

# Reports
# Setup at the slow corner and hold at the fast one, with the derates of the constraints.
# Repair ran with scan_en free; the reports hold it at 0 as sign-off's functional mode does,
# and give the free figures beside them.
estimate_parasitics -placement
set reports $build_dir/reports
set free_setup [worst_slack -max -corner slow]
set free_hold [worst_slack -min -corner fast]
set ::SCAN_ENABLE 0
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -corner fast > $reports/place_hold_paths.rpt
set summary [open $reports/place_summary.rpt w]
puts $summary "level $level"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max -corner slow]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min -corner fast]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]"
puts $summary "setup_wns_scan_free_ps [format %.1f $free_setup]"
puts $summary "hold_wns_scan_free_ps [format %.1f $free_hold]"
close $summary
report_design_area >> $reports/place_summary.rpt
report_cell_usage > $reports/place_cells.rpt

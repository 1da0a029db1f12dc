# Routing stage shared by the partitions
# Stops after global routing on any overflow, or on setup missed by more than detailed
# routing and its repair can be expected to win back.

read_db $build_dir/3_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] stage.tcl]
set reports $build_dir/reports

# Tool-only settings for this stage, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) route.tcl]
if {[file exists $hook]} {
    source $hook
}

# Global route
# The platform keeps a quarter of every layer back for the detailed router. M4 to M6 carry no
# cell pins and have the wider pitches, and every edge over capacity in the middle stage still
# had free tracks there: we keep a tenth of them back (400 edges over became 2).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
write_db $build_dir/4_groute.odb

# No detailed routing on overflow
# The router accepts a global route that ends over capacity; its report then lists each
# crowded gcell edge. Two to six edges stayed one track over in both partitions through every
# change that we tried (placement density, padding and routability, layer reserves, routing
# effort), each with free tracks left. We let the detailed router take up to ten edges over
# (route_overflow_edges, if a level sets no other), each by at most two tracks; more stops the
# stage. With the spare groups, one edge at the mouth of an SRAM channel of the port group ended
# two tracks over, and detailed routing finished it with no violation (run r15).
set congestion [open $reports/route_congestion.rpt]
set overflow 0
set excess 0
foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $congestion]] {
    incr overflow
    set excess [expr {max($excess, $usage - $capacity)}]
}
close $congestion
if {![info exists route_overflow_edges]} {
    set route_overflow_edges 10
}
if {$overflow > $route_overflow_edges || $excess > 2} {
    error "routing stopped: $overflow gcell edges over capacity at global route, up to $excess tracks over ($reports/route_congestion.rpt)"
}
puts "global route: $overflow gcell edges over capacity, up to $excess tracks"
estimate_parasitics -global_routing

# Repair on the global routes
# The same margins and cells as behind the tree, with the scan_en tree held for setup repair.
# Hold repair keeps the setup margin in hand too. Without it, padding the ports' 0 ps minimum
# input delay to the hold margin took the port group's from_mid_data and free_addr paths from
# 13 ps of setup to -18, although the extracted wires then gave those ends 7 ps of hold more.
set setup_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
global_route -start_incremental
set scan_tree [scan_enable_tree]
foreach inst $scan_tree {
    $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
foreach inst $scan_tree {
    $inst setDoNotTouch 0
}
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
set held_buffers [expr {$hold_keeps_port_buffers ? [port_buffers] : {}}]
foreach inst $held_buffers {
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
foreach inst $held_buffers {
    $inst setDoNotTouch 0
}
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_summary groute

set_case_analysis 0 [get_ports scan_en]
set setup_wns [worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
# Detailed routing and extraction gained 20 to 45 ps of setup over the global routes in other
# ASAP7 blocks; we start it on a miss of 20 ps at most.
set setup_floor -20
if {$setup_wns < $setup_floor} {
    error "routing stopped: setup misses by [format %.1f $setup_wns] ps at global route"
}

# Detailed route to M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# Fill every row
# Plain fillers only: decap cells placed after routing can break spacing to the wires. Each
# threshold has its own implant, and a gap beside an SLVT or LVT cell takes a filler of its kind.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF before extraction, which drops the router's patches
write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def

# Reports on extracted wires
extract_routed $build_dir/4_route.def [list $build_dir/4_route.spef]
write_summary route
report_wire_length -summary > $reports/route_wire_length.rpt

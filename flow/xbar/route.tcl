# Top routing: global route to M7, repair, detailed route, fill
# Stops after global routing on overflow at a partition's pins or in the queue-manager span, or
# on setup missed by more than detailed routing can be expected to win back.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] views.tcl]

read_db $build_dir/3_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] .. common stage.tcl]
set reports $build_dir/reports

# Tool-only settings for this stage, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) xbar route.tcl]
if {[file exists $hook]} {
    source $hook
}

# Clock nets by hand
# The tree stage's layers and matched lengths, given again by name: trunk and root on M6 and M7,
# the four last wires to the groups of one length, the delay chains on M4 and M5.
set trunk_nets [get_nets -quiet {clk_trunk* clk_root* clk_side* clk_hop*}]
set branch_nets [get_nets -quiet clk_branch*]
set delay_nets [get_nets -quiet clk_delay*]
if {[llength $branch_nets] != 4 || [llength $trunk_nets] == 0} {
    error "routing: the tree stage's trunk and four branches are missing from 3_cts.odb"
}
set_net_routing -layers $clock_trunk_layers $trunk_nets
set_net_routing -layers $clock_branch_layers -match_length 1 $branch_nets
if {[llength $delay_nets] > 0} {
    set_net_routing -layers $clock_delay_layers $delay_nets
}

# Twice the spacing on these nets
# In r09 group 0's branch ran beside a signal on the next M7 track for most of its 80 um and read
# 18.4 fF against 9.7 fF for group 3's; its pin saw a 37 ps edge against 22 ps, and the group's
# registers arrived 11 ps after group 3's at SS. With a free track on each side on M6 and M7 the
# four branches and the trunk keep the capacitance that the tree stage planned them with. The
# chains stay at the stock spacing: on M4 and M5 too it left a gcell edge over capacity at the
# middle stage's clock pin, where its chain ends.
create_ndr -name clock_spacing -spacing {M6:M7 *2}
foreach net [concat $trunk_nets $branch_nets] {
    assign_ndr -ndr clock_spacing -net [get_full_name $net]
}

# Global route
# The partitions' capacities: a quarter of M2 and M3 kept back for the detailed router, which the
# cell pins crowd, and a tenth of the upper layers, here M4 to M7.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
file delete $reports/route_congestion.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
write_db $build_dir/4_groute.odb

# No overflow where it matters
# A crowded gcell edge at a partition's pins (within 2 um of its outline) or over the
# queue-manager span at the south edge stops the stage. Elsewhere we take the partitions' rule:
# up to ten edges one track over, which the detailed router has cleared there.
set pin_reach 2.0
set zones {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend zones [list [$inst getName] \
            [expr {double([$box xMin]) / $dbu - $pin_reach}] [expr {double([$box yMin]) / $dbu - $pin_reach}] \
            [expr {double([$box xMax]) / $dbu + $pin_reach}] [expr {double([$box yMax]) / $dbu + $pin_reach}]]
    }
}
set span_centre [expr {$die_width / 2}]
lappend zones [list queue-manager span [expr {$span_centre - $queue_span / 2}] 0.0 \
    [expr {$span_centre + $queue_span / 2}] $south_y]

proc in_ring {x1 y1 x2 y2 zone} {
    global pin_reach
    lassign $zone name zx1 zy1 zx2 zy2
    if {$x2 < $zx1 || $x1 > $zx2 || $y2 < $zy1 || $y1 > $zy2} {
        return 0
    }
    # A partition's pins lie on its edges: its inside, bar the reach, is no pin zone
    if {$name ne "queue-manager"} {
        set inner [list [expr {$zx1 + 2 * $pin_reach}] [expr {$zy1 + 2 * $pin_reach}] \
            [expr {$zx2 - 2 * $pin_reach}] [expr {$zy2 - 2 * $pin_reach}]]
        lassign $inner ix1 iy1 ix2 iy2
        if {$x1 >= $ix1 && $x2 <= $ix2 && $y1 >= $iy1 && $y2 <= $iy2} {
            return 0
        }
    }
    return 1
}

# The router writes the report only when some edge ends over capacity.
set text ""
if {[file exists $reports/route_congestion.rpt]} {
    set congestion [open $reports/route_congestion.rpt]
    set text [read $congestion]
    close $congestion
}
set overflow 0
set excess 0
set at_pins {}
foreach {- capacity usage x1 y1 x2 y2} [regexp -all -inline \
    {capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    incr overflow
    set excess [expr {max($excess, $usage - $capacity)}]
    foreach zone $zones {
        if {[in_ring $x1 $y1 $x2 $y2 $zone]} {
            lappend at_pins "[lindex $zone 0] ($x1, $y1)"
        }
    }
}
if {$overflow != [regexp -all {capacity:\d+ usage:\d+} $text]} {
    error "routing: the congestion report has entries without a place ($reports/route_congestion.rpt)"
}
if {[llength $at_pins] > 0} {
    error "routing stopped: [llength $at_pins] gcell edges over capacity at partition pins or the queue-manager span: [lrange $at_pins 0 9]"
}
if {$overflow > 10 || $excess > 1} {
    error "routing stopped: $overflow gcell edges over capacity at global route, up to $excess tracks over ($reports/route_congestion.rpt)"
}
puts "global route: $overflow gcell edges one track over capacity, none at partition pins or the queue-manager span"
estimate_parasitics -global_routing

# Repair on the global routes
# The tree stage's margins and cells, with the scan_en tree held for setup repair; hold at the
# partitions' pins is repaired against their views, as at the tree stage.
set setup_margin 10
set hold_margin 15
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
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_summary groute

set_case_analysis 0 [get_ports scan_en]
set setup_wns [worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
# As in the partitions, detailed routing starts on a miss of 20 ps at most.
set setup_floor -20
if {$setup_wns < $setup_floor} {
    error "routing stopped: setup misses by [format %.1f $setup_wns] ps at global route"
}

# Detailed route to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# Fill every row
# Plain fillers only: decap cells placed after routing can break spacing to the wires. Each
# threshold has its own implant, so each gets fillers of its own.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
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

# Routed length of the clock nets by hand; the four branches should match
set lengths [open $reports/route_clock_wires.rpt w]
foreach net [concat $trunk_nets $branch_nets $delay_nets] {
    set wire [[sta::sta_to_db_net $net] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    puts $lengths [format "%-24s %8.1f um" [get_full_name $net] $length]
}
close $lengths

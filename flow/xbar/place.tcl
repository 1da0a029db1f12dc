# Top placement: partitions as macros, the top logic in regions by the data flow
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] views.tcl]

read_db $build_dir/1_floorplan.odb
load_timing

# Tool-only settings for the top's placement, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) xbar_place.tcl]
if {[file exists $hook]} {
    source $hook
}

# Regions of the top logic by the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] regions.tcl]

# First global placement, then the chains by location
# Timing weights the nets, but the placer adds no buffers: a cell added now would join no region
# and be placed outside the one that holds its net.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
# Global placement leaves a few top registers over the partitions, whose rows legalization then
# finds elsewhere; the spare groups are placed for the registers' legal places.
detailed_placement
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] spare_map.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# The regions have placed their logic. They go before the repairs, whose buffers would join none
# and be legalised out of them, up to 160 um away.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# Port buffers, repair and legal rows
# Every port gets a buffer beside its pin, in the band, as in the partitions.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# buffer_ports puts an output's buffer at its driver, which for a partition pin is the copy's
# origin, far from the pin. Every port buffer goes to its pin, and legalisation finds it a site
# in the band there.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
}
puts "port buffers at their pins: $moved"
set_max_fanout $max_fanout [current_design]
repair_design

# Setup repair
# The report lanes' steering (16 sources to each of 16 lanes) was synthesized to the clock on
# estimated wires and misses it once placed; the reset register's fanout tree spans the queues
# and reaches the channel. scan_en is held at 0 here: the partitions' views,
# written before their clock trees, give scan_en a setup time of 1.6 ns that no top repair can
# meet, and the repair would set those ends apart and stop early.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def

# Reports
# Setup at the slow corner and hold at the fast one, with the derates of the constraints; paths
# into the partitions end at their views. The reports hold scan_en at 0 as sign-off's functional
# mode does, and give the figures with it free beside them.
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
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && ![string match TAPCELL* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts $summary "top_cells $cells"
puts $summary [format "top_cell_area_um2 %.1f" $cell_area]

# Use of the rows where the queue logic sits, taps included
set box_area 0.0
set box_cells 0.0
foreach box $queue_boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set box_area [expr {$box_area + double($x2 - $x1) * ($y2 - $y1)}]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 && [[$inst getMaster] getType] ne "BLOCK"} {
            set box_cells [expr {$box_cells + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
    }
}
puts $summary [format "queue_logic_area_utilization_pct %.1f" [expr {100 * $box_cells / $box_area}]]
close $summary
report_design_area >> $reports/place_summary.rpt
report_cell_usage > $reports/place_cells.rpt

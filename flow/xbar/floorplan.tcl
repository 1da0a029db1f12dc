# Top floorplan: outline, partitions, rows, taps, grid, pins and scan flops
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] views.tcl]

read_verilog $build_dir/synth.v
link_design xbar

# Outline
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
load_timing

# Partitions
# Every group copy and the middle stage by name, at the origin and orientation that the data flow
# gives its quadrant. -exact keeps the origin on the 0.048 um grid that the pins were laid out for.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $copies $name]} {
        error "no place for partition $name"
    }
    lassign [dict get $copies $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-9s %-5s %s at %.3f %.3f to %.3f %.3f" $name $orientation [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Rows and taps around the partitions
# The slivers keep no rows: every M4 track there carries a link wire, which a rail via would cut.
cut_rows -halo_width_x $partition_halo_x -halo_width_y $partition_halo_y
set middle [$block findInst u_middle]
set middle_box [$middle getBBox]
set sliver_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [$middle_box yMin] && [$box yMin] < [$middle_box yMax] &&
        [$box xMin] >= round(($west_x + $group_width) * $dbu) && [$box xMax] <= round($east_x * $dbu)} {
        odb::dbRow_destroy $row
        incr sliver_rows
    }
}
puts "rows taken out of the slivers: $sliver_rows"
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] .. common scan_swap.tcl]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
report_design_area > $build_dir/reports/floorplan_area.rpt

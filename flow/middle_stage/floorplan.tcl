# Middle stage floorplan: outline, taps, grid, pins and scan flops
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]

read_verilog $build_dir/synth.v
link_design middle_stage

# Outline
initialize_floorplan -die_area [list 0 0 $block_width $block_height] \
    -core_area [list 0 0 $block_width $block_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
load_timing

# No rows in the cut
# The band between the two groups' link pins carries the 1,112 crossing wires on M3 and M5, and
# cells placed there add their own vertical wires to the cut. Without the band this outline ran
# 40 gcell edges over capacity at global route, with it 17.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cut_bottom [expr {round($link_south_top * $dbu)}]
set cut_top [expr {round(($link_south_top + $link_centre_gap) * $dbu)}]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $cut_bottom && [$box yMax] <= $cut_top} {
        odb::dbRow_destroy $row
    }
}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] .. common scan_swap.tcl]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
report_design_area > $build_dir/reports/floorplan_area.rpt

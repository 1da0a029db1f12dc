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

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] .. common scan_swap.tcl]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
report_design_area > $build_dir/reports/floorplan_area.rpt

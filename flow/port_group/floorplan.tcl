# Port group floorplan: outline, SRAM row, taps, grid, pins, scan flops and read registers
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]

read_verilog $build_dir/synth.v
link_design port_group

# Outline
initialize_floorplan -die_area [list 0 0 $block_width $block_height] \
    -core_area [list 0 0 $block_width $block_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
load_timing

# SRAM row along the read edge, above the band of read port cells
# Each pair is MY, channel, R0, so both banks' pins face the channel. Bank order follows
# the instance name, so the read pins of bank b can sit over SRAM b.
set pair_width [expr {2 * $sram_width + $sram_channel}]
foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    set name [get_full_name $inst]
    regexp {local_bank\[(\d+)\]} $name -> bank
    set pair [expr {$bank / 2}]
    set x [expr {$sram_row_x + $pair * $pair_width}]
    if {$bank % 2 == 0} {
        set orientation MY
    } else {
        set x [expr {$x + $sram_width + $sram_channel}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x $sram_row_y] -orientation $orientation
}

# Rows and taps around the SRAMs
# tapcell cuts the rows around the SRAMs again, with a halo of its own of about 2 um unless it
# is given ours. That left 3.9 um of rows in each 8 um channel, too few for the read registers.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] .. common scan_swap.tcl]
source [file join [file dirname [info script]] read_registers.tcl]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
report_design_area > $build_dir/reports/floorplan_area.rpt

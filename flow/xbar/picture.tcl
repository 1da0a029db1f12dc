# Picture of the top at a stage: LEVEL=xbar BUILD_DIR=... STAGE=1_floorplan|2_place|final
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition {port_group middle_stage} {
    read_lef [file join [file dirname $build_dir] $partition views $partition.lef]
}
read_def $build_dir/$stage.def

# The floorplan shows the grid; the placement and the routed top are drawn without it, so that
# the cells and wires show. The routed top is drawn at 0.5 um a pixel, small enough to pass round.
set picture [dict get {1_floorplan floorplan 2_place place final final} $stage]
set resolution [dict get {1_floorplan 0.1 2_place 0.1 final 0.5} $stage]
if {$stage ne "1_floorplan"} {
    foreach net_name {VDD VSS} {
        set net [[ord::get_db_block] findNet $net_name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
save_image -resolution $resolution $build_dir/reports/$picture.png

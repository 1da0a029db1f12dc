# Abstract of a routed partition for the top: LEVEL=... BUILD_DIR=... DB_FILE=... CORNER=slow|typical|fast
# One corner a session: with several loaded, every view gets the slow clock-to-output.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# Cells of this corner
# The SRAM has a typical view only; the constraints derate it at every corner.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
    read_liberty $nldm_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $nldm_dir/fakeram_256x128.lib

read_db $::env(DB_FILE)

# Timing of the routed database
# The views carry the tree's latency: the port delays count from the registers' mean arrival
# behind the built tree, and the wires are extracted.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "abstract: [file tail $::env(DB_FILE)] has no routed wires"
}
set ::clock_tree_built 1

# Constraints without port drivers
# A driving cell on clk would count the driver's delay into every arc of the view. scan_en
# stays free, so that the shift paths keep their arcs.
set ::TIMING_VIEW 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics from the finish stage
# Extracting again in this session left the clock nets without their wire (1.2 fF on the root
# net against 10.5 fF in the finish stage's file), and the views then carried about 60% of the
# tree's latency.
set spef_file [file join [file dirname $::env(DB_FILE)] final_$corner.spef]
if {![file exists $spef_file]} {
    error "abstract: no parasitics $spef_file"
}
read_spef $spef_file
puts "abstract of $level at $corner from [file tail $::env(DB_FILE)] and [file tail $spef_file]"

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# Outline, pins and blockages
# Every layer that the block uses is blocked over the whole outline, so the top routes over
# it only on M7 and above and reaches the pins from outside.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

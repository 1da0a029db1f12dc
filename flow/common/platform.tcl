# ASAP7 views, corners and layer settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# Technology and cells
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x128.lef
foreach lef $lef_files {
    read_lef $lef
}

# Slow and fast corners
# The SRAM has a typical view only, which serves both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {R L SL} {
        read_liberty -corner $corner $nldm_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $nldm_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $nldm_dir/fakeram_256x128.lib
}

# Cells that repair may not use
# DFFHQx4 has no scan twin. The x1p and xp cells are the platform's own bar.
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set port_buffer BUFx3_ASAP7_75t_L

# Routing layers
# Partitions route signals to M6 and leave M7 and above to the top.
set signal_layers M2-M6
set clock_layers M4-M6

# Spare logic cells and ties stay dont_touch through every repair; spare flops are left free
proc spare_logic {inst} {
    return [expr {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]}]
}

proc load_timing {} {
    global platform_dir dont_use_cells signal_layers clock_layers
    read_sdc $::env(SDC_FILE)
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Extraction of a routed stage, written to every SPEF file named and read for both corners
# The router's own extractor read the top's clock branches up to 2.8 fF lighter than sign-off's
# extraction does (group 1's branch 9.5 fF against 12.4), and so put the groups' clocks 4 to
# 10 ps early at SS. Each stage therefore writes its DEF and extracts it with the extractor that
# the make include names (EXTRACT_COMMAND), the one that sign-off runs.
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_routed {def_file spef_files} {
    global lef_files extract_script
    set ::env(EXTRACT_DEF) $def_file
    set ::env(EXTRACT_SPEF) [lindex $spef_files 0]
    set ::env(EXTRACT_LEFS) $lef_files
    set log [file rootname [lindex $spef_files 0]]_extract.log
    file delete -force [lindex $spef_files 0]
    exec -ignorestderr {*}$::env(EXTRACT_COMMAND) $extract_script > $log 2>@1
    if {![file exists [lindex $spef_files 0]]} {
        error "extraction wrote no [lindex $spef_files 0] (see $log)"
    }
    foreach spef [lrange $spef_files 1 end] {
        file copy -force [lindex $spef_files 0] $spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner [lindex $spef_files 0]
    }
}

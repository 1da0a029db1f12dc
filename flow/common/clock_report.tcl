# Clock arrivals of a stage at one corner: LEVEL=... DB_FILE=... CORNER=slow|fast REPORT=...
# [SPEF_FILE=...]
# One corner a session, as sign-off times them. Insertion delay to the flops and to the SRAM
# clock pins, min, mean and max, and the skew across both.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)

read_db $::env(DB_FILE)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
    read_liberty $nldm_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $nldm_dir/fakeram_256x128.lib

set ::clock_tree_built 1
set ::SCAN_ENABLE 0
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Sinks by kind; clock gates are part of the tree
set arrivals [dict create flops {} srams {}]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    set kind [expr {[string match fakeram* $master] ? "srams" : "flops"}]
    dict lappend arrivals $kind [get_property $pin arrival_max_rise]
}

set report [open $::env(REPORT) w]
set every {}
foreach kind {flops srams} {
    set times [dict get $arrivals $kind]
    if {[llength $times] == 0} {
        continue
    }
    lappend every {*}$times
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%s %s: %d pins, insertion min %.1f mean %.1f max %.1f ps" $corner $kind \
        [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts $report [format "%s skew: %.1f ps" $corner \
    [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]]
close $report
puts [exec cat $::env(REPORT)]

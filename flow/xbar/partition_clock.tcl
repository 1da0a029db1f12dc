# Clock tree inside a routed partition, from its clock pin: PARTITION=... CORNER=slow|fast REPORT=...
# One corner a session. The top's tree is balanced to these figures.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
set partition $::env(PARTITION)
set corner $::env(CORNER)
set partition_dir [file join [file dirname $::env(BUILD_DIR)] $partition]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
set tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
    read_liberty $nldm_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $nldm_dir/fakeram_256x128.lib
read_db $partition_dir/final.odb
read_spef $partition_dir/final_$corner.spef

# The top's branch buffer drives the pin: no port driver. The tree inside takes longer behind a
# slower edge at the pin, so it is measured at several.
# The views' clock tree paths came out at about half of what these read on the same database
# (port_group at SS: 153 to 178 ps in the view, 283 here behind the pin), so the top is balanced
# to these.
set ::clock_tree_built 1
set ::SCAN_ENABLE 0
set ::TIMING_VIEW 1
read_sdc constraints/${partition}_func.sdc
set_propagated_clock [all_clocks]

# Arrivals midway between early and late, as the top's tree is measured
proc arrival {pin} {
    set text [with_output_to_variable report {report_arrival -digits 3 $pin}]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report - early late]} {
        error "partition clock: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set report [open $::env(REPORT) w]
foreach slew {10 40 80 160} {
    set_input_transition $slew [get_ports clk]
    set arrivals [dict create flops {} srams {}]
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        dict lappend arrivals [expr {[string match fakeram* $master] ? "srams" : "flops"}] [arrival $pin]
    }
    if {[llength [dict get $arrivals flops]] == 0} {
        error "partition clock: no register in $partition"
    }
    foreach kind {flops srams} {
        set times [dict get $arrivals $kind]
        if {[llength $times] > 0} {
            puts $report [format "%s %s slew %d %s pins %d min %.1f mean %.1f max %.1f" $partition $corner $slew $kind \
                [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [tcl::mathfunc::max {*}$times]]
        }
    }
}
close $report
puts [exec cat $::env(REPORT)]

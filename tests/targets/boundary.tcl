# Clock arrivals of the registers on the two sides of every partition boundary, in the flat
# top at one corner: CORNER=slow|fast NETLISTS="TOP.v PARTITION.v ..."
# SPEFS="TOP.spef INSTANCE=PARTITION.spef ..." [CASE=...]
set ::env(LEVEL) xbar
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)

# Inputs: the final netlist of every level and its parasitics, the partitions' by instance
foreach netlist $::env(NETLISTS) {
    if {![file exists $netlist]} {
        puts "FAIL: no $netlist: the flat top needs every level's final netlist"
        exit 1
    }
}
if {[llength $::env(SPEFS)] < 2} {
    puts "FAIL: the flat top needs the parasitics of the top and of its partitions at $corner"
    exit 1
}
foreach entry $::env(SPEFS) {
    set spef [lindex [split $entry =] end]
    if {![file exists $spef]} {
        puts "FAIL: no $spef: the flat top needs every level's parasitics at $corner"
        exit 1
    }
}
foreach netlist $::env(NETLISTS) {
    name_run $netlist
    read_verilog $netlist
}
read_corner $corner 0
link_design xbar
foreach entry $::env(SPEFS) {
    set parts [split $entry =]
    name_run [lindex $parts end]
    if {[llength $parts] == 2} {
        read_spef -path [lindex $parts 0] [lindex $parts 1]
    } else {
        read_spef [lindex $parts 0]
    }
}
set ::SCAN_ENABLE 0
read_sdc constraints/xbar_func.sdc
source tests/flat_timing/sram_derate.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

# Paths across the boundaries
# Every partition port is registered inside, so each path through a partition pin runs from a
# register on one side to a register on the other; we take the worst path to each endpoint.
set boundary_pins {}
foreach partition {u_group0 u_group1 u_group2 u_group3 u_middle} {
    foreach pin [get_pins $partition/*] {
        if {![regexp {/(clk|scan_en)$} [get_full_name $pin]]} {
            lappend boundary_pins $pin
        }
    }
}
set paths [find_timing_paths -through $boundary_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    puts "FAIL: no path through the partition pins"
    exit 1
}

set worst 0.0
set worst_pair ""
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_pins -quiet [get_full_name [get_property $start instance]]/CLK]
    set end_clock [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
    if {$start_clock eq "" || $end_clock eq ""} {
        continue
    }
    set difference [expr {abs([get_property $start_clock arrival_max_rise] - [get_property $end_clock arrival_max_rise])}]
    if {$difference > $worst} {
        set worst $difference
        set worst_pair "[get_full_name $start_clock] and [get_full_name $end_clock]"
    }
}
puts "boundary paths: [llength $paths]; widest apart: $worst_pair"
verdict "boundary registers at $corner" [format "%.1f ps apart at most" $worst] "20 ps" [expr {$worst <= 20.0}]
finish

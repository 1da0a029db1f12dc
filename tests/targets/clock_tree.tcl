# Clock insertion delay and skew at one corner: LEVEL=... DB_FILE=... CORNER=slow|fast
# [SPEF_FILE=...] [CASE=...]
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
name_run $::env(DB_FILE)
read_db $::env(DB_FILE)
read_corner $corner [expr {$level eq "xbar"}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::SCAN_ENABLE 0
read_sdc constraints/${level}_func.sdc
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

# Sinks: every flop and SRAM clock pin of a partition. At the top the target counts across both
# levels, to the registers inside the partitions, which only flat timing sees: a partition's
# clock pin is no sink, since its tree lies behind it.
if {$level eq "xbar"} {
    puts "FAIL: the top's insertion and skew span both levels; make flat-timing measures them"
    exit 1
}
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
        lappend sinks $pin
    }
}
if {[llength $sinks] == 0} {
    puts "FAIL: no clock sink in $::env(DB_FILE)"
    exit 1
}

# No clock tree
# A built tree drives at most a cluster of sinks from one net; a net with more is the bare
# clock, before the tree.
set fanout [dict create]
foreach pin $sinks {
    dict incr fanout [get_full_name [get_nets -of_objects $pin]]
}
set sorted [lsort -stride 2 -index 1 -integer -decreasing $fanout]
set widest_net [lindex $sorted 0]
set widest [lindex $sorted 1]
if {$widest > 64} {
    puts "FAIL: no clock tree: net $widest_net drives $widest of the [llength $sinks] clock pins"
    exit 1
}

# Arrivals with propagated clocks
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    name_run $::env(SPEF_FILE)
    read_spef $::env(SPEF_FILE)
} else {
    puts "note: wires estimated from the placement"
    estimate_parasitics -placement
}
set latest -1e9
set earliest 1e9
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        puts "FAIL: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
puts "latest clock pin: $latest_pin, earliest: $earliest_pin"
verdict "insertion delay at $corner" [format "%.1f ps at %d pins" $latest [llength $sinks]] "at most 600 ps" \
    [expr {$latest <= 600.0}]
verdict "skew at $corner" [format "%.1f ps" [expr {$latest - $earliest}]] "at most 100 ps" \
    [expr {$latest - $earliest <= 100.0}]
finish

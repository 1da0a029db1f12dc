# Setup endpoints under a slack bound at SS, by unit: LEVEL=... DB_FILE=... SPEF_FILE=... REPORT=...
# A metal-only fix on such an endpoint may still need base layers, so the release lists them.
source [file join [file dirname [info script]] common.tcl]
set bound 50.0
name_run $::env(DB_FILE)
name_run $::env(SPEF_FILE)
read_db $::env(DB_FILE)
read_corner slow [expr {$level eq "xbar"}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::SCAN_ENABLE 0
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Unit of an endpoint: its instance's first name with bit and copy numbers as *, or the port
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]] == 1} {
        regsub {\[\d+\]$} $name {} name
        return "port $name"
    }
    set instance [get_full_name [get_property $pin instance]]
    set parts [split $instance .]
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && [regexp {^\w+\[\d+\]$} $unit]} {
        set unit [join [lrange $parts 0 1] .]
    } elseif {[llength $parts] == 1} {
        # A register of the level's own module, by its name without bits
        regsub {\$.*$} $unit {} unit
        regsub -all {\\?\[\d+\\?\]} $unit {} unit
        set unit "register $unit"
    }
    regsub -all {\[\d+\]} $unit {[*]} unit
    return $unit
}

set endpoints 0
set near [dict create]
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $bound] {
    set slack [get_property $path_end slack]
    set unit [unit_of [get_property $path_end endpoint]]
    dict incr near $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
    incr endpoints
}
set total [llength [all_registers -data_pins]]

set report [open $::env(REPORT) w]
puts $report "level $level: $endpoints setup endpoints under $bound ps at SS (functional mode, scan_en 0), of $total register data pins"
puts $report [format "%-40s %9s %12s" unit endpoints worst_ps]
foreach unit [lsort [dict keys $near]] {
    puts $report [format "%-40s %9d %12.1f" $unit [dict get $near $unit] [dict get $worst $unit]]
}
close $report
puts "near endpoints: $endpoints under $bound ps at SS; see $::env(REPORT)"

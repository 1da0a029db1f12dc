# Utilization of a partition: LEVEL=... DB_FILE=... [CASE=...]
source [file join [file dirname [info script]] common.tcl]
name_run $::env(DB_FILE)
read_db $::env(DB_FILE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

# Targets
# The middle stage's outline is set by the wires that cross it and by its link pins, not by its
# cells (doc/floorplan.rst), so it stays under its target: a known open item, printed as a miss.
set targets {port_group 48 middle_stage 50}
set open_items {middle_stage}
if {![dict exists $targets $level]} {
    puts "FAIL: no utilization target for $level"
    exit 1
}
set target [dict get $targets $level]

# Cells and macros over the core, fillers left out
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set figure [format "%.1f%% (%.0f of %.0f um2)" $utilization [expr {$used / [$block getDbUnitsPerMicron] ** 2}] \
    [expr {$core_area / [$block getDbUnitsPerMicron] ** 2}]]
if {$utilization < $target && $level in $open_items} {
    incr failures
    puts "utilization: $figure, target at least $target%: MISS, a known open item"
} else {
    verdict utilization $figure "at least $target%" [expr {$utilization >= $target}]
}
finish

# Hold buffers' share of the cell area: LEVEL=... DB_FILE=... [CASE=...]
source [file join [file dirname [info script]] common.tcl]
name_run $::env(DB_FILE)
read_db $::env(DB_FILE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

# Hold buffers by name
# The layout tool's hold repair names each buffer that it adds hold followed by a number
# (hold8990 to hold9111 in a trial repair of port_group), and no other step uses that name. Cell
# area leaves out macros, taps and fillers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [physical_only $master]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cell_area == 0} {
    puts "FAIL: no cells in $::env(DB_FILE)"
    exit 1
}
if {$hold_count == 0} {
    puts "note: no cell named hold*: hold repair has not run on this database"
}

set share [expr {100.0 * $hold_area / $cell_area}]
verdict "hold buffer area" [format "%.2f%% (%d buffers, %.1f of %.1f um2)" $share $hold_count $hold_area $cell_area] \
    "under 10%" [expr {$share < 10.0}]
finish

# SLVT share of the cells: LEVEL=... DB_FILE=... [CASE=...]
source [file join [file dirname [info script]] common.tcl]
name_run $::env(DB_FILE)
read_db $::env(DB_FILE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

# Count
# Macros, taps and fillers are left out: they have no threshold to choose.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [physical_only $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL: no cells in $::env(DB_FILE)"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
verdict "slvt share" [format "%.1f%% (%d of %d cells)" $share $slvt $cells] "at most 32%" [expr {$share <= 32.0}]
finish

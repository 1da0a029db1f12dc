# Bad input of the SLVT check: every second logic cell of the database swapped for its SLVT twin.
# The routed top keeps its clock cells dont_touch; the case lifts that in its own session.
set database [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        continue
    }
    set twin [$database findMaster ${stem}SL]
    if {$twin ne "NULL" && [incr index] % 2 == 0} {
        $inst setDoNotTouch 0
        $inst swapMaster $twin
    }
}

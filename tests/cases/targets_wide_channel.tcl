# Bad input of the channel check: the east macro of the first channel moved 6 um further east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach west $macros {
    foreach east $macros {
        set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        if {$gap > 0 && $gap <= 12 * $dbu && [[$east getBBox] yMin] < [[$west getBBox] yMax]
            && [[$east getBBox] yMax] > [[$west getBBox] yMin]} {
            lassign [$east getLocation] x y
            $east setPlacementStatus PLACED
            $east setLocation [expr {$x + 6 * $dbu}] $y
            puts "case: [$east getName] moved 6 um east of [$west getName]"
            return
        }
    }
}

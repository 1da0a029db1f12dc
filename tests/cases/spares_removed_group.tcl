# Spare check: the one group that alone reaches some register, clock gate or SRAM pin is removed
set groups [spare_groups]
set removed ""
foreach target [reach_targets] {
    lassign $target kind name x y
    set near {}
    dict for {group members} $groups {
        lassign [group_centre $members] group_x group_y
        if {hypot($x - $group_x, $y - $group_y) <= $reach} {
            lappend near $group
        }
    }
    if {[llength $near] == 1} {
        set removed [lindex $near 0]
        break
    }
}
if {$removed eq ""} {
    error "case: every target lies within reach of two groups or more"
}
foreach inst [dict values [dict get $groups $removed]] {
    odb::dbInst_destroy $inst
}
puts "case: removed $removed, the only group within $reach um of $kind $name"

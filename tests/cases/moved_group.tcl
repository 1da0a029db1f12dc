# Group 1 moved 24 nm north, off the 48 nm origin rule: its pins leave the top's M4 and M5
# tracks and its link pins no longer face the middle stage's
set moved [[ord::get_db_block] findInst u_group1]
lassign [$moved getLocation] moved_x moved_y
$moved setPlacementStatus PLACED
$moved setLocation $moved_x [expr {$moved_y + 24}]

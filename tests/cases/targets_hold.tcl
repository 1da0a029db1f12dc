# Bad input of the hold-buffer check: unconnected buffers under the hold repair's names, a sixth
# of the cell area, added to the database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set count [expr {int($area / 5 / ([$buffer getWidth] * [$buffer getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}

# Bad input of the utilization check: every second logic cell taken out of the database
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && [incr index] % 2 == 0} {
        odb::dbInst_destroy $inst
    }
}

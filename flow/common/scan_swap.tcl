# Scan flops
# Every DFFHQN becomes the SDFH of its size and threshold, with SE on scan_en. SI stays open
# until the chains are stitched after the first global placement. SDFH has only QN, like the
# flop it replaces, so the chains invert at every stage.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
}
global_connect
puts "scan swap: [llength $flops] flops"

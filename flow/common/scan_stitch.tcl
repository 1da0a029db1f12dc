# Scan chains by location
# The flops are walked in bands 10 um high, west to east and back, from the south; the first
# half of the walk is chain 0 and the rest chain 1. Each chain then starts at its flop nearest
# scan_in and ends at its flop nearest scan_out, since both pins keep the functional port
# budget. Each SI takes the previous flop's QN, and scan_out takes the last QN in place of
# the RTL's constant.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set walk {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend walk [list $row $along $inst]
    }
}
set walk [lsort -integer -index 1 $walk]
set walk [lsort -integer -index 0 $walk]
set half [expr {([llength $walk] + 1) / 2}]
set chains [list [lrange $walk 0 [expr {$half - 1}]] [lrange $walk $half end]]

proc nearest_entry {entries term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
        lassign [[lindex $entry 2] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

for {set k 0} {$k < 2} {incr k} {
    set chain [lindex $chains $k]
    set first [nearest_entry $chain [$block findBTerm "scan_in\[$k\]"]]
    set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]
    set last [nearest_entry [lrange $chain 1 end] [$block findBTerm "scan_out\[$k\]"]]
    incr last
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lset chains $k $chain

    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach entry $chain {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_term [$block findBTerm "scan_out\[$k\]"]
    set old_net [$out_term getNet]
    $out_term connect $previous
    foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
            set used 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
    }
    odb::dbNet_destroy $old_net
    puts "scan chain $k: [llength [lindex $chains $k]] flops"
}

# Top scan segments by location
# Chain 2g + k runs from scan_in[2g + k] through a segment of top flops into chain k of group g,
# chains 8 and 9 into the middle stage's chains 0 and 1; each leaves its partition straight for
# scan_out. The top flops are walked in bands 10 um high, west to east and back, from the south,
# and cut into ten equal segments. Segments go to the chains in the order in which the walk
# meets their partition pins, so the southern segments feed the south groups and the northern
# ones the north groups. Each segment starts at its flop nearest scan_in and ends at its flop
# nearest the partition pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {10 * $dbu}]

proc walk_key {x y} {
    set row [expr {$y / $::band_height}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}
proc term_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_flop {entries x y} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
        lassign [[lindex $entry 2] getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

set walk {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend walk [list {*}[walk_key $x $y] $inst]
    }
}
set walk [lsort -integer -index 1 $walk]
set walk [lsort -integer -index 0 $walk]

# Partition entry of each chain, in walk order
set entries {}
for {set chain 0} {$chain < 10} {incr chain} {
    set partition [expr {$chain < 8 ? "u_group[expr {$chain / 2}]" : "u_middle"}]
    set iterm [[$block findInst $partition] findITerm "scan_in\[[expr {$chain % 2}]\]"]
    lappend entries [list {*}[walk_key {*}[term_centre $iterm]] $chain $iterm]
}
set entries [lsort -integer -index 1 $entries]
set entries [lsort -integer -index 0 $entries]

set count [llength $walk]
set index 0
set open_outputs 0
foreach entry $entries {
    lassign $entry - - chain iterm
    set first [expr {$index * $count / 10}]
    set last [expr {($index + 1) * $count / 10 - 1}]
    set segment [lrange $walk $first $last]
    incr index

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set start [nearest_flop $segment {*}[term_centre [lindex [$scan_in getBPins] 0]]]
    set segment [linsert [lreplace $segment $start $start] 0 [lindex $segment $start]]
    set end [expr {[nearest_flop [lrange $segment 1 end] {*}[term_centre $iterm]] + 1}]
    set segment [concat [lreplace $segment $end $end] [list [lindex $segment $end]]]

    # The partition pin leaves the scan_in port's net for the segment's last QN
    set previous [$scan_in getNet]
    $iterm disconnect
    foreach flop $segment {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_link_[incr open_outputs]"]
        }
        set previous [$output getNet]
    }
    $iterm connect $previous
    puts "scan chain $chain: [llength $segment] top flops, then [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

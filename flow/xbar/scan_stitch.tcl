# Top scan segments by location
# Chain 2g + k runs from scan_in[2g + k] through half a segment of top flops into chain k of
# group g, and from that chain's scan_out through the other half to scan_out[2g + k]; chains 8
# and 9 do the same with the middle stage's chains 0 and 1. The top flops are walked in bands
# 10 um high, west to east and back, from the south, and cut into ten equal segments. Segments go
# to the chains in the order in which the walk meets their partition pins. Each half starts at
# its flop nearest the pin it leaves and ends at its flop nearest the pin it feeds, so both scan
# ports see a top flop beside them. With the partition's scan_out wired straight to its port,
# group 3's chain end crossed 380 um of die within the port budget and missed setup by 83 ps.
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

# A half's flops from the one nearest the pin it leaves to the one nearest the pin it feeds
proc order_half {flops from to} {
    set start [nearest_flop $flops {*}[term_centre $from]]
    set flops [linsert [lreplace $flops $start $start] 0 [lindex $flops $start]]
    set end [expr {[nearest_flop [lrange $flops 1 end] {*}[term_centre $to]] + 1}]
    return [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
}

# Chain the flops after the net that feeds the first; returns the last QN's net
proc stitch {flops previous} {
    foreach flop $flops {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $::block "scan_link_[incr ::open_outputs]"]
        }
        set previous [$output getNet]
    }
    return $previous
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
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_iterm [[$iterm getInst] findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set half [expr {[llength $segment] / 2}]
    set head [order_half [lrange $segment 0 [expr {$half - 1}]] [lindex [$scan_in getBPins] 0] $iterm]
    set tail [order_half [lrange $segment $half end] $out_iterm [lindex [$scan_out getBPins] 0]]

    # The partition's scan_in leaves the scan_in port's net for the head's last QN
    set head_net [stitch $head [$scan_in getNet]]
    $iterm disconnect
    $iterm connect $head_net

    # The scan_out port leaves the partition's scan_out for the tail's last QN
    set port_net [$scan_out getNet]
    $out_iterm disconnect
    $out_iterm connect [odb::dbNet_create $block "scan_link_[incr open_outputs]"]
    set last_net [stitch $tail [$out_iterm getNet]]
    $scan_out disconnect
    $scan_out connect $last_net
    odb::dbNet_destroy $port_net
    puts "scan chain $chain: [llength $head] top flops, [[$iterm getInst] getName], [llength $tail] top flops"
}

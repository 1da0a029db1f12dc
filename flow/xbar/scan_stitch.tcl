# Top scan segments by location
# Chain 2g + k runs from scan_in[2g + k] straight into chain k of group g, and from that chain's
# scan_out through a segment of top flops to scan_out[2g + k]; chains 8 and 9 do the same with
# the middle stage's chains 0 and 1. The partition's scan_in stays on the port's net, as in the
# RTL, so that equivalence finds each partition pin where synthesis left it (r08: with half a
# segment ahead of the partition, its ten scan inputs differed). The top flops are walked in
# bands 10 um high, west to east and back, from the south, and cut into ten equal segments.
# Segments go to the chains in the order in which the walk meets their partitions' scan_out
# pins. Each segment starts at its flop nearest the pin it leaves and ends at its flop nearest
# the scan_out port, so the port sees a top flop beside it. With the partition's scan_out wired
# straight to its port, group 3's chain end crossed 380 um of die within the port budget and
# missed setup by 83 ps; the scan_in wires to the partitions are buffered by the repair.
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

# A segment's flops from the one nearest the pin it leaves to the one nearest the pin it feeds
proc order_segment {flops from to} {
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

# Partition exit of each chain, in walk order
set exits {}
for {set chain 0} {$chain < 10} {incr chain} {
    set partition [expr {$chain < 8 ? "u_group[expr {$chain / 2}]" : "u_middle"}]
    set out_iterm [[$block findInst $partition] findITerm "scan_out\[[expr {$chain % 2}]\]"]
    lappend exits [list {*}[walk_key {*}[term_centre $out_iterm]] $chain $out_iterm]
}
set exits [lsort -integer -index 1 $exits]
set exits [lsort -integer -index 0 $exits]

set count [llength $walk]
set index 0
set open_outputs 0
foreach exit $exits {
    lassign $exit - - chain out_iterm
    set first [expr {$index * $count / 10}]
    set last [expr {($index + 1) * $count / 10 - 1}]
    set segment [lrange $walk $first $last]
    incr index

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set in_iterm [[$out_iterm getInst] findITerm "scan_in\[[expr {$chain % 2}]\]"]
    if {[$in_iterm getNet] eq "NULL" || [$in_iterm getNet] ne [$scan_in getNet]} {
        error "scan: [[$out_iterm getInst] getName]/[$in_iterm getMTerm] is not on the net of scan_in\[$chain\]"
    }
    set tail [order_segment $segment $out_iterm [lindex [$scan_out getBPins] 0]]

    # The scan_out port leaves the partition's scan_out for the segment's last QN
    set port_net [$scan_out getNet]
    $out_iterm disconnect
    $out_iterm connect [odb::dbNet_create $block "scan_link_[incr open_outputs]"]
    set last_net [stitch $tail [$out_iterm getNet]]
    $scan_out disconnect
    $scan_out connect $last_net
    odb::dbNet_destroy $port_net
    puts "scan chain $chain: scan_in\[$chain\], [[$out_iterm getInst] getName], [llength $tail] top flops"
}

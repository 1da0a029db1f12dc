# Middle stage pins, facing the groups' link edges
source [file join [file dirname [info script]] .. common pins.tcl]

# Links of group g, in the order of the group's link edge from its far end
proc group_links {group} {
    set pins {}
    for {set m 0} {$m < 4} {incr m} {
        set link [expr {4 * $group + $m}]
        foreach bus {in_valid in_first in_last in_drop} {
            lappend pins {*}[bus_bits $bus $link 1]
        }
        lappend pins {*}[bus_bits in_count [expr {5 * $link}] 5] {*}[bus_bits in_port [expr {2 * $link}] 2] \
            {*}[bus_bits in_data [expr {128 * $link}] 128]
        foreach bus {out_valid out_first out_last out_drop} {
            lappend pins {*}[bus_bits $bus $link 1]
        }
        lappend pins {*}[bus_bits out_count [expr {5 * $link}] 5] {*}[bus_bits out_port [expr {4 * $link}] 4] \
            {*}[bus_bits out_data [expr {128 * $link}] 128]
    }
    return $pins
}

# South groups run down from the centre, north groups up from it
set north_bottom [expr {$link_south_top + $link_centre_gap}]
foreach {edge south north} {west 0 1 east 2 3} {
    set pins [group_links $south]
    place_edge_pins $edge M4 $pins [free_tracks M4 $link_south_top -1 1 [llength $pins]]
    set pins [group_links $north]
    place_edge_pins $edge M4 $pins [free_tracks M4 $north_bottom 1 1 [llength $pins]]
}

# Clock, reset, scan and the spare ports on the south edge, which faces the top's logic at the
# column's south end, where the top's clock root and scan pins lie
set south_pins [list clk rst_n scan_en {*}[bus_bits scan_in 0 2] {*}[bus_bits scan_out 0 2] \
    {*}[bus_bits spare_in 0 4] {*}[bus_bits spare_out 0 4]]
set south_start [expr {$block_width / 2 - 2 * [llength $south_pins] * $pin_track_pitch}]
place_edge_pins south M5 $south_pins [free_tracks M5 $south_start 1 4 [llength $south_pins]]

# Pin placement helpers shared by the levels

# Bits first .. first + count - 1 of a bus, in order; a missing bit is an error
proc bus_bits {bus first count} {
    set bits {}
    for {set i $first} {$i < $first + $count} {incr i} {
        set name "${bus}\[$i\]"
        if {[llength [get_ports -quiet $name]] != 1} {
            if {$count == 1 && [llength [get_ports -quiet $bus]] == 1} {
                return [list $bus]
            }
            error "no port $name"
        }
        lappend bits $name
    }
    return $bits
}

# Track positions of a layer from first up (or down) by a step of tracks, leaving out
# tracks that come within two tracks of a supply wire on that layer
proc free_tracks {layer first direction step count} {
    global pin_track_offset pin_track_pitch
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set keep [expr {[$tech_layer getPitch] * 2}]
    set dbu [$block getDbUnitsPerMicron]
    set blocked {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {[$tech_layer getDirection] eq "VERTICAL"} {
                    lappend blocked [list [$box xMin] [$box xMax]]
                } else {
                    lappend blocked [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set positions {}
    set track [expr {round(($first - $pin_track_offset) / $pin_track_pitch)}]
    while {[llength $positions] < $count} {
        set centre [expr {round(($pin_track_offset + $track * $pin_track_pitch) * $dbu)}]
        set clear 1
        foreach span $blocked {
            if {$centre + $keep > [lindex $span 0] && $centre - $keep < [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend positions [expr {double($centre) / $dbu}]
            incr track [expr {$direction * $step}]
        } else {
            incr track $direction
        }
    }
    return $positions
}

# Pins on one edge: north and south pins on a vertical layer, east and west on a
# horizontal one, each on the track given
proc place_edge_pins {edge layer pins positions} {
    global block_width block_height
    set length 0.24
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    foreach pin $pins position $positions {
        switch $edge {
            west  { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
            east  { set location [list [expr {$block_width - $length / 2}] $position]; set size [list $length $width] }
            south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
            north { set location [list $position [expr {$block_height - $length / 2}]]; set size [list $width $length] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    }
}

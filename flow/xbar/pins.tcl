# Top pins, from the partition pins that they feed
source [file join [file dirname [info script]] .. common pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_width $die_width
set block_height $die_height

# Stock tracks of the pin layers: offset and pitch in um
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M7 {0.016 0.064}}

# The partition pin on a top port's net
proc partition_pin {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            return $iterm
        }
    }
    error "port $port reaches no partition"
}

proc pin_centre {iterm axis} {
    set box [$iterm getBBox]
    if {$axis eq "x"} {
        return [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}]
    }
    return [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

# Spans of supply wires on a layer that reach the given edge, in um along the edge
proc supply_spans {layer edge} {
    set spans {}
    set reach [expr {round(1.0 * $::dbu)}]
    set far_x [expr {round($::die_width * $::dbu) - $reach}]
    set far_y [expr {round($::die_height * $::dbu) - $reach}]
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                switch $edge {
                    south { set touches [expr {[$box yMin] < $reach}] }
                    north { set touches [expr {[$box yMax] > $far_y}] }
                    west  { set touches [expr {[$box xMin] < $reach}] }
                    east  { set touches [expr {[$box xMax] > $far_x}] }
                }
                if {!$touches} {
                    continue
                }
                if {$edge in {south north}} {
                    lappend spans [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}]]
                } else {
                    lappend spans [list [expr {double([$box yMin]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
                }
            }
        }
    }
    return $spans
}

# Pins in the order of their targets, each on the first track at or past its target that keeps
# two tracks from any supply wire at the edge and the given number of tracks from the pin before
proc place_in_order {edge layer pins targets separation} {
    lassign [dict get $::pin_tracks $layer] offset pitch
    set spans [supply_spans $layer $edge]
    set keep [expr {2 * $pitch}]
    set order [lsort -real -index 1 [lmap pin $pins target $targets {list $pin $target}]]
    set track -1000000
    set positions {}
    foreach entry $order {
        set track [expr {max($track + $separation, round(([lindex $entry 1] - $offset) / $pitch))}]
        while 1 {
            set centre [expr {$offset + $track * $pitch}]
            set clear 1
            foreach span $spans {
                if {$centre + $keep > [lindex $span 0] && $centre - $keep < [lindex $span 1]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                break
            }
            incr track
        }
        lappend positions [expr {round($centre * 1000) / 1000.0}]
    }
    place_edge_pins $edge $layer [lmap entry $order {lindex $entry 0}] $positions
    return $positions
}

# Edges of a copy by its orientation
proc ingress_edge {inst} {
    return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
proc read_edge {inst} {
    return [expr {[$inst getOrient] in {R0 MY} ? "south" : "north"}]
}

# Ingress, west and east
# Each port bit on the M4 track of the group pin that it feeds, so the wire runs straight
# through its buffer in the band.
set ingress [dict create]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string match ing_* $port]} {
        set iterm [partition_pin $port]
        dict lappend ingress [ingress_edge [$iterm getInst]] [list $port [pin_centre $iterm y]]
    }
}
dict for {edge entries} $ingress {
    place_in_order $edge M4 [lmap entry $entries {lindex $entry 0}] [lmap entry $entries {lindex $entry 1}] 1
    puts "ingress pins on the $edge edge: [llength $entries]"
}

# Reads, south and north
# Each on the M5 track of its group's read pin, or the next free one past a top strap.
set reads [dict create]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string match rd_* $port]} {
        set iterm [partition_pin $port]
        dict lappend reads [read_edge [$iterm getInst]] [list $port [pin_centre $iterm x]]
    }
}
set south_read_positions {}
dict for {edge entries} $reads {
    set positions [place_in_order $edge M5 [lmap entry $entries {lindex $entry 0}] [lmap entry $entries {lindex $entry 1}] 1]
    if {$edge eq "south"} {
        set south_read_positions $positions
    }
    puts "read pins on the $edge edge: [llength $entries]"
}

# Queue manager, mid-south
# Free addresses and credits of groups 0 and 1 to the west, the report lanes in the middle and
# groups 2 and 3 to the east, as the queues and lanes sit at the column's south end.
set column_centre [expr {($west_x + $group_width + $east_x) / 2}]
set span_west [expr {$column_centre - $queue_span / 2}]
set span_east [expr {$column_centre + $queue_span / 2}]
foreach x $south_read_positions {
    if {$x > $span_west - 1.0 && $x < $span_east + 1.0} {
        error "read pin at x = $x um inside the queue-manager span $span_west to $span_east um"
    }
}
proc bank_pins {first last} {
    set pins {}
    for {set bank $first} {$bank <= $last} {incr bank} {
        lappend pins {*}[bus_bits qm_free_valid $bank 1] {*}[bus_bits qm_free_addr [expr {8 * $bank}] 8] \
            {*}[bus_bits qm_free_credit $bank 1]
    }
    return $pins
}
set queue_pins [bank_pins 0 15]
for {set lane 0} {$lane < 16} {incr lane} {
    foreach bus {qm_wr_valid qm_wr_first qm_wr_last qm_wr_drop} {
        lappend queue_pins {*}[bus_bits $bus $lane 1]
    }
    lappend queue_pins {*}[bus_bits qm_wr_count [expr {5 * $lane}] 5] {*}[bus_bits qm_wr_bank [expr {5 * $lane}] 5] \
        {*}[bus_bits qm_wr_addr [expr {8 * $lane}] 8]
}
lappend queue_pins {*}[bank_pins 16 31]
set step [expr {$queue_span / [llength $queue_pins]}]
set layer_pins [dict create M5 {} M7 {}]
set layer_targets [dict create M5 {} M7 {}]
set index 0
foreach pin $queue_pins {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    dict lappend layer_pins $layer $pin
    dict lappend layer_targets $layer [expr {$span_west + ($index + 0.5) * $step}]
    incr index
}
foreach layer {M5 M7} {
    set positions [place_in_order south $layer [dict get $layer_pins $layer] [dict get $layer_targets $layer] 2]
    if {[lindex $positions end] > $span_east} {
        error "queue-manager pins on $layer run past the span to [lindex $positions end] um"
    }
}
puts [format "queue-manager pins: %d from %.3f to %.3f um" [llength $queue_pins] $span_west $span_east]

# Clock and reset at the southwest corner, where the chip's clock spine ends
place_in_order south M5 {clk rst_n} {1.0 1.0} 4

# Scan, south, in the nearest gap in group 0's read pins west of the queue-manager span
set scan_pins [list scan_en]
for {set chain 0} {$chain < 10} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_length [expr {[llength $scan_pins] * 4 * 0.048}]
set edges [lsort -real [concat $south_read_positions [list $span_west]]]
set scan_east ""
for {set i [expr {[llength $edges] - 1}]} {$i > 0} {incr i -1} {
    set gap_east [lindex $edges $i]
    set gap_west [lindex $edges [expr {$i - 1}]]
    if {$gap_east <= $span_west && $gap_east - $gap_west > $scan_length + 2.0} {
        set scan_east [expr {$gap_east - 1.0}]
        break
    }
}
if {$scan_east eq ""} {
    error "no gap for the scan pins west of the queue-manager span"
}
set scan_targets [lmap pin $scan_pins {expr {$scan_east - $scan_length}}]
set positions [place_in_order south M5 $scan_pins $scan_targets 4]
puts [format "scan pins: %d from %.3f to %.3f um" [llength $scan_pins] [lindex $positions 0] [lindex $positions end]]

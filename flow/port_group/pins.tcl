# Port group pins, from the data flow
source [file join [file dirname [info script]] .. common pins.tcl]

# Link edge, east
# Every M4 track from the north end down carries a link pin: link m's cells out, then
# link m's cells in, for m = 0 to 3. The middle stage mirrors this order.
set link_pins {}
for {set m 0} {$m < 4} {incr m} {
    foreach bus {to_mid_valid to_mid_first to_mid_last to_mid_drop} {
        lappend link_pins {*}[bus_bits $bus $m 1]
    }
    lappend link_pins {*}[bus_bits to_mid_count [expr {5 * $m}] 5]
    lappend link_pins {*}[bus_bits to_mid_port [expr {2 * $m}] 2]
    lappend link_pins {*}[bus_bits to_mid_data [expr {128 * $m}] 128]
    foreach bus {from_mid_valid from_mid_first from_mid_last from_mid_drop} {
        lappend link_pins {*}[bus_bits $bus $m 1]
    }
    lappend link_pins {*}[bus_bits from_mid_count [expr {5 * $m}] 5]
    lappend link_pins {*}[bus_bits from_mid_port [expr {4 * $m}] 4]
    lappend link_pins {*}[bus_bits from_mid_data [expr {128 * $m}] 128]
}
set link_top [expr {$block_height - $link_top_gap}]
set link_tracks [free_tracks M4 $link_top -1 1 [llength $link_pins]]
place_edge_pins east M4 $link_pins $link_tracks

# The clock pin sits at the north end of the link edge, where the top's branch arrives
# beside the middle stage.
place_edge_pins east M4 clk [free_tracks M4 [expr {$block_height - 0.5}] -1 1 1]

# Queue manager side, east edge from the top of the SRAM row
# The top's free queues and report registers face this end of the edge. For each bank its
# free address and credit, then the reports by link, then enables, reset, scan and the spare
# ports, which thus face the top's logic at the column's end, clear of the link pins.
set queue_pins {}
for {set bank 0} {$bank < 8} {incr bank} {
    lappend queue_pins {*}[bus_bits free_valid $bank 1] {*}[bus_bits free_addr [expr {8 * $bank}] 8] \
        {*}[bus_bits free_credit $bank 1]
}
for {set m 0} {$m < 4} {incr m} {
    foreach bus {rep_valid rep_first rep_last rep_drop} {
        lappend queue_pins {*}[bus_bits $bus $m 1]
    }
    lappend queue_pins {*}[bus_bits rep_port [expr {4 * $m}] 4] {*}[bus_bits rep_bank [expr {4 * $m}] 4] \
        {*}[bus_bits rep_addr [expr {8 * $m}] 8] {*}[bus_bits rep_count [expr {5 * $m}] 5]
}
lappend queue_pins {*}[bus_bits port_enable 0 4] {*}[bus_bits bank_enable 0 8] rst_n scan_en \
    {*}[bus_bits scan_in 0 2] {*}[bus_bits scan_out 0 2] {*}[bus_bits spare_in 0 4] {*}[bus_bits spare_out 0 4]
place_edge_pins east M4 $queue_pins [free_tracks M4 $east_misc_bottom 1 $east_misc_pitch [llength $queue_pins]]

# Ingress edge, west
# Ports 0 to 3 from south to north, centred on the logic above the SRAM row.
set ingress_pins {}
for {set port 0} {$port < 4} {incr port} {
    foreach bus {ing_valid ing_start ing_end} {
        lappend ingress_pins {*}[bus_bits $bus $port 1]
    }
    lappend ingress_pins {*}[bus_bits ing_count [expr {5 * $port}] 5] {*}[bus_bits ing_data [expr {128 * $port}] 128]
}
set ingress_span [expr {[llength $ingress_pins] * $ingress_pitch * $pin_track_pitch}]
set ingress_bottom [expr {($sram_height + $block_height - $ingress_span) / 2}]
place_edge_pins west M4 $ingress_pins [free_tracks M4 $ingress_bottom 1 $ingress_pitch [llength $ingress_pins]]

# Read edge, south, on M5
# A pair's read pins fill every track from the middle of its channel outwards, bank 2p to the
# west and 2p + 1 to the east, so that each lies within a few um of its read register.
foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    set name [get_full_name $inst]
    regexp {local_bank\[(\d+)\]} $name -> bank
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set read_pins [list {*}[bus_bits rd_req $bank 1] {*}[bus_bits rd_addr [expr {8 * $bank}] 8] \
        {*}[bus_bits rd_valid $bank 1] {*}[bus_bits rd_data [expr {128 * $bank}] 128]]
    if {$bank % 2 == 0} {
        set start [expr {double([$box xMax]) / $dbu + $sram_channel / 2 - $pin_track_pitch}]
        set direction -1
    } else {
        set start [expr {double([$box xMin]) / $dbu - $sram_channel / 2 + $pin_track_pitch}]
        set direction 1
    }
    place_edge_pins south M5 $read_pins [free_tracks M5 $start $direction 1 [llength $read_pins]]
}

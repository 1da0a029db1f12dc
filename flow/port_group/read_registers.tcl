# Read-data registers beside their SRAM
# Register rd_data[k] of a bank goes into the row of the SRAM's rd_out[k] pin, in the pair's
# channel: the west bank's at the west end of the row, the east bank's at the east end. The
# bits then run up the lower 37 um of the channel and stay within about 45 um of their pins.
# Global placement packed the channel to its density target and pushed half of these
# registers up to 70 um from their pins, so we place them here as FIRM; the placement
# stage frees them again after global placement.
set block [ord::get_db_block]
set rows [$block getRows]

# Row that holds a point
proc row_at {x y} {
    foreach row $::rows {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    error "no row at [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]"
}

# First free x for a cell from one end of a row, clear of the boxes taken
proc free_slot {row width from_east taken} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set count [expr {([$box xMax] - [$box xMin]) / $site}]
    for {set step 0} {$step < $count} {incr step} {
        if {$from_east} {
            set x [expr {[$box xMin] + (($count * $site - $width) / $site - $step) * $site}]
        } else {
            set x [expr {[$box xMin] + $step * $site}]
        }
        set clear [expr {$x >= [$box xMin] && $x + $width <= [$box xMax]}]
        foreach cell $taken {
            lassign $cell x_min y_min x_max y_max
            if {$y_min < [$box yMax] && $y_max > [$box yMin] && $x < $x_max && $x + $width > $x_min} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
    error "row [$row getName] has no room for a read register"
}

# Cells already placed in a span of x, as boxes
proc placed_between {x_min x_max} {
    set boxes {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [$box xMin] < $x_max && [$box xMax] > $x_min} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set dbu [$block getDbUnitsPerMicron]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    regexp {local_bank\[(\d+)\]} $name -> bank
    set box [$inst getBBox]
    # The channel lies east of an MY bank and west of an R0 one.
    set east_bank [expr {[$inst getOrient] eq "R0"}]
    set channel_x [expr {$east_bank ? [$box xMin] - round($sram_channel / 2 * $dbu) : [$box xMax] + round($sram_channel / 2 * $dbu)}]
    set half [expr {round($sram_channel / 2 * $dbu)}]
    set taken [placed_between [expr {$channel_x - $half}] [expr {$channel_x + $half}]]
    for {set bit 0} {$bit < 128} {incr bit} {
        set register [$block findInst "local_bank\\\[$bank\\\].u_channel.rd_data\\\[$bit\\\]\$_DFFE_PP_"]
        if {$register eq "NULL"} {
            error "no read register for bit $bit of bank $bank"
        }
        set pin [[$inst findITerm "rd_out\[$bit\]"] getBBox]
        set row [row_at $channel_x [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set width [[$register getMaster] getWidth]
        $register setOrient [$row getOrient]
        set x [free_slot $row $width $east_bank $taken]
        set y [[$row getBBox] yMin]
        $register setLocation $x $y
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + [[$register getMaster] getHeight]}]]
        $register setPlacementStatus FIRM
        incr placed
    }
}
puts "read registers: $placed placed beside their SRAM pins"

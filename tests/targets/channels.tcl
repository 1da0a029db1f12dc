# Widths of the channels between macros: LEVEL=... DB_FILE=... [CASE=...]
source [file join [file dirname [info script]] common.tcl]
name_run $::env(DB_FILE)
read_db $::env(DB_FILE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}
set limit 12.0

# Macros: the SRAMs in a partition, the partitions at the top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $macros] < 2} {
    puts "FAIL: [llength $macros] macros in $::env(DB_FILE), no channel to measure"
    exit 1
}

# Parts of an interval that a list of intervals leaves free
proc uncovered {low high covers} {
    set free [list [list $low $high]]
    foreach cover $covers {
        lassign $cover cover_low cover_high
        set next {}
        foreach part $free {
            lassign $part part_low part_high
            if {$cover_high <= $part_low || $cover_low >= $part_high} {
                lappend next $part
                continue
            }
            if {$cover_low > $part_low} {
                lappend next [list $part_low $cover_low]
            }
            if {$cover_high < $part_high} {
                lappend next [list $cover_high $part_high]
            }
        }
        set free $next
    }
    return $free
}

# Channels
# Two macros face each other across a channel where their sides overlap and no third macro
# stands between them. At the top, the gap between a west and an east group is the column,
# which holds the middle stage and the top's logic (doc/floorplan.rst), not a plain channel.
set widest 0.0
set channels 0
foreach first $macros {
    foreach second $macros {
        lassign $first first_name first_master first_x0 first_y0 first_x1 first_y1
        lassign $second second_name second_master second_x0 second_y0 second_x1 second_y1
        foreach axis {x y} {
            if {$axis eq "x"} {
                set gap_low $first_x1
                set gap_high $second_x0
                set side_low [expr {max($first_y0, $second_y0)}]
                set side_high [expr {min($first_y1, $second_y1)}]
            } else {
                set gap_low $first_y1
                set gap_high $second_y0
                set side_low [expr {max($first_x0, $second_x0)}]
                set side_high [expr {min($first_x1, $second_x1)}]
            }
            if {$gap_high <= $gap_low || $side_high <= $side_low} {
                continue
            }
            set covers {}
            foreach third $macros {
                lassign $third - - x0 y0 x1 y1
                if {$axis eq "x" && $x1 > $gap_low && $x0 < $gap_high} {
                    lappend covers [list $y0 $y1]
                } elseif {$axis eq "y" && $y1 > $gap_low && $y0 < $gap_high} {
                    lappend covers [list $x0 $x1]
                }
            }
            set free [uncovered $side_low $side_high $covers]
            if {[llength $free] == 0} {
                continue
            }
            set length 0
            foreach part $free {
                incr length [expr {[lindex $part 1] - [lindex $part 0]}]
            }
            set width [expr {double($gap_high - $gap_low) / $dbu}]
            set where [format "%s | %s, %s um wide, %s um long" $first_name $second_name \
                [micron [expr {$gap_high - $gap_low}]] [micron $length]]
            if {$axis eq "x" && $level eq "xbar" && $first_master eq "port_group" && $second_master eq "port_group"} {
                puts "column: $where, the top's logic"
                continue
            }
            incr channels
            set widest [expr {max($widest, $width)}]
            puts "channel: $where[expr {$width > $limit ? ", too wide" : ""}]"
        }
    }
}
if {$channels == 0} {
    puts "FAIL: no channel between the macros of $::env(DB_FILE)"
    exit 1
}
verdict "widest plain channel" [format "%.3f um of %d channels" $widest $channels] "at most 12 um" [expr {$widest <= $limit}]
finish

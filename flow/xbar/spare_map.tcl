# The top's spare map: fast groups where a chain of spares leaves an island or reaches a port
# Sourced right after the common spare groups are placed, with their points ($points, one
# {x y area} a group, named spare_NN in that order) and kinds ($spare_kinds) in scope.
#
# The top's groups stand in islands of rows that no top row joins: the two halves of the
# channel, the column's south end with the band under the groups, and the column's north end.
# A regular-Vt x1 link of a metal-only fix covers 50 um of wire, and the islands stand about
# 107 um apart, so a fix leaves no island on regular groups. The group of each island that
# faces another island (the least distance, as the wire runs, to any group of it) and the group
# outside each partition's spare ports become fast: low Vt at twice the drive, as the
# partitions' fast groups. The floorplan document derives the set.

# Island of a group's point (um), by the top's outline
proc spare_island {x y} {
    global west_x east_x group_width middle_x middle_y middle_width south_y north_y group_height
    set channel_y0 [expr {$south_y + $group_height}]
    if {$y >= $channel_y0 && $y <= $north_y && $x < $middle_x} {
        return channel_west
    }
    if {$y >= $channel_y0 && $y <= $north_y && $x > $middle_x + $middle_width} {
        return channel_east
    }
    if {$y < $middle_y} {
        return column_south
    }
    return column_north
}

set island_of [dict create]
set group_places [dict create]
set index 0
foreach point $points {
    lassign $point x y area
    set group [format "spare_%02d" $index]
    dict set group_places $group [list $x $y $area]
    dict set island_of $group [spare_island $x $y]
    incr index
}

set fast_groups [dict create]
# Outside each partition's spare ports
dict for {group place} $group_places {
    if {[lindex $place 2] eq "ports"} {
        dict set fast_groups $group "partition spare ports"
    }
}
# The facing end of each island toward each other island
set islands [lsort -unique [dict values $island_of]]
foreach one $islands {
    foreach other $islands {
        if {$one eq $other} {
            continue
        }
        set best {}
        set best_gap inf
        dict for {group place} $group_places {
            if {[dict get $island_of $group] ne $one} {
                continue
            }
            dict for {far far_place} $group_places {
                if {[dict get $island_of $far] ne $other} {
                    continue
                }
                set gap [expr {abs([lindex $place 0] - [lindex $far_place 0]) + abs([lindex $place 1] - [lindex $far_place 1])}]
                if {$gap < $best_gap - 1e-6 || ($gap < $best_gap + 1e-6 && $group < $best)} {
                    set best $group
                    set best_gap $gap
                }
            }
        }
        if {$best ne {} && ![dict exists $fast_groups $best]} {
            dict set fast_groups $best [format "faces %s at %.1f um" $other $best_gap]
        }
    }
}

# Swap each fast group's cells to the fast masters; legalization finds them sites
set swapped 0
dict for {group reason} $fast_groups {
    foreach {name function regular fast} $spare_kinds {
        set inst [$block findInst ${group}_$name]
        if {$inst eq "NULL" || $regular eq $fast} {
            continue
        }
        set master [[ord::get_db] findMaster $fast]
        if {$master eq "NULL"} {
            error "spare map: no cell $fast"
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $held
        incr swapped
    }
}

# The list of groups again, with each group's kind and island, and the reason for a fast one
set report [open $build_dir/reports/spares.rpt w]
puts $report [format "%-10s %-8s %-8s %9s %9s" group area kind x_um y_um]
dict for {group place} $group_places {
    lassign $place x y area
    puts $report [format "%-10s %-8s %-8s %9.2f %9.2f" $group $area \
        [expr {[dict exists $fast_groups $group] ? "fast" : "regular"}] $x $y]
}
close $report
set map [open $build_dir/reports/spare_map.rpt w]
puts $map [format "%-10s %-13s %-8s %s" group island kind reason]
dict for {group place} $group_places {
    set kind [expr {[dict exists $fast_groups $group] ? "fast" : "regular"}]
    set reason [expr {$kind eq "fast" ? [dict get $fast_groups $group] : ""}]
    puts $map [format "%-10s %-13s %-8s %s" $group [dict get $island_of $group] $kind $reason]
}
close $map
puts "spare map: [dict size $fast_groups] fast groups of [dict size $group_places], $swapped cells swapped"

# The top's spare map: fast groups where a chain of spares leaves an island or reaches a port
# Sourced right after the common spare groups are placed, with their points ($points, one
# {x y area} a group, named spare_NN in that order) and kinds ($spare_kinds) in scope.
#
# The top's groups stand in islands that no regular link of a fix joins: the two halves of the
# channel, the column's south end with the band under the groups, the column's north end, and
# a group beside an outlying register. A regular-Vt x1 link stands within 50 um of what it
# drives (twice the reach of a patch), and the islands stand 52 to 172 um apart, so a fix
# leaves no island on regular groups. The group of each island nearest another island (as the
# wire runs) and the group outside each partition's spare ports become fast: low Vt at twice
# the drive, as the partitions' fast groups, whose links may stand 200 um apart. The
# floorplan document derives the set; the reach analysis times the chains.
set spare_link_um 50.0

# Region of a group's point (um), by the top's outline, which names its island
proc spare_region {x y} {
    global middle_x middle_y middle_width south_y north_y group_height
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

set group_places [dict create]
set index 0
foreach point $points {
    dict set group_places [format "spare_%02d" $index] $point
    incr index
}

# Islands: groups joined by regular links
set island_of [dict create]
dict for {group place} $group_places {
    dict set island_of $group $group
}
proc island_root {group} {
    global island_of
    while {[dict get $island_of $group] ne $group} {
        set group [dict get $island_of $group]
    }
    return $group
}
dict for {group place} $group_places {
    dict for {other other_place} $group_places {
        if {[expr {hypot([lindex $place 0] - [lindex $other_place 0], [lindex $place 1] - [lindex $other_place 1])}] <= $spare_link_um} {
            dict set island_of [island_root $other] [island_root $group]
        }
    }
}
set island_name [dict create]
set region_count [dict create]
foreach group [lsort [dict keys $group_places]] {
    set root [island_root $group]
    if {![dict exists $island_name $root]} {
        lassign [dict get $group_places $group] x y
        set region [spare_region $x $y]
        dict incr region_count $region
        set count [dict get $region_count $region]
        dict set island_name $root [expr {$count == 1 ? $region : "${region}_$count"}]
    }
}

set fast_groups [dict create]
# Outside each partition's spare ports
dict for {group place} $group_places {
    if {[lindex $place 2] eq "ports"} {
        dict set fast_groups $group "partition spare ports"
    }
}
# Each island's group nearest another island
foreach root [lsort -unique [lmap group [dict keys $group_places] {island_root $group}]] {
    set best {}
    set best_gap inf
    set best_island {}
    foreach group [lsort [dict keys $group_places]] {
        if {[island_root $group] ne $root} {
            continue
        }
        lassign [dict get $group_places $group] x y
        dict for {far far_place} $group_places {
            if {[island_root $far] eq $root} {
                continue
            }
            set gap [expr {abs($x - [lindex $far_place 0]) + abs($y - [lindex $far_place 1])}]
            if {$gap < $best_gap - 1e-6} {
                set best $group
                set best_gap $gap
                set best_island [dict get $island_name [island_root $far]]
            }
        }
    }
    if {$best ne {} && ![dict exists $fast_groups $best]} {
        dict set fast_groups $best [format "nearest %s, %.1f um" $best_island $best_gap]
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
foreach group [lsort [dict keys $group_places]] {
    lassign [dict get $group_places $group] x y area
    puts $report [format "%-10s %-8s %-8s %9.2f %9.2f" $group $area \
        [expr {[dict exists $fast_groups $group] ? "fast" : "regular"}] $x $y]
}
close $report
set map [open $build_dir/reports/spare_map.rpt w]
puts $map [format "%-10s %-15s %-8s %s" group island kind reason]
foreach group [lsort [dict keys $group_places]] {
    set kind [expr {[dict exists $fast_groups $group] ? "fast" : "regular"}]
    set reason [expr {$kind eq "fast" ? [dict get $fast_groups $group] : ""}]
    puts $map [format "%-10s %-15s %-8s %s" $group [dict get $island_name [island_root $group]] $kind $reason]
}
close $map
puts "spare map: [dict size $fast_groups] fast groups of [dict size $group_places], $swapped cells swapped"

# Regions of the top logic
# Each takes the registers whose names match its pattern; their logic, which synthesis left
# without module names, follows them by its wires.
proc region {name boxes pattern} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "region $name: $members registers"
}

# Queue logic, at the column's south end and beside it below the groups, across the
# queue-manager span; the band under the span is left to the port buffers. The top's own reset
# registers go with it, as nearly all their loads are there.
set column_west [expr {$west_x + $group_width + $partition_halo_x}]
set column_east [expr {$east_x - $partition_halo_x}]
set column_centre [expr {($west_x + $group_width + $east_x) / 2}]
set span_west [expr {$column_centre - $queue_span / 2}]
set span_east [expr {$column_centre + $queue_span / 2}]
set below_groups [expr {$south_y - $partition_halo_y}]
set queue_boxes [list \
    [list $column_west $band $column_east [expr {$middle_y - $partition_halo_y}]] \
    [list $span_west $band $column_west $below_groups] \
    [list $column_east $band $span_east $below_groups]]
region queues $queue_boxes {u_free_queue\.|^u_reports\.|^rst_n_copy_top|^reset}

# Port 0 snoop and configuration decoder, in the west half of the channel
region configuration [list [list 0 [expr {$south_y + $group_height + $partition_halo_y}] \
    [expr {$west_x + $group_width}] [expr {$north_y - $partition_halo_y}]]] {^u_config\.}

# Logic of the regions
# A region keeps out the cells that it does not hold, so logic left outside would be placed away
# from its registers. A cell without a module name joins the region that holds most of the
# cells that share a net with it, passed on from the registers outwards; registers outside the
# regions vote for the rest of the die, and nets of more than 16 pins (clock, reset, scan enable)
# have no vote.
set label [dict create]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set label $inst [$group getName]
    }
}
set loose {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $label $inst] || [$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[string match SDFH* [$master getName]]} {
        dict set label $inst top
    } else {
        lappend loose $inst
    }
}
set neighbours [dict create]
foreach net [$block getNets] {
    set insts [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[$net isSpecial] || [llength $insts] > 16} {
        continue
    }
    foreach inst $insts {
        foreach other $insts {
            if {$other ne $inst} {
                dict lappend neighbours $inst $other
            }
        }
    }
}
for {set round 0} {$round < 40 && [llength $loose] > 0} {incr round} {
    set still {}
    set found {}
    foreach inst $loose {
        set votes [dict create]
        if {[dict exists $neighbours $inst]} {
            foreach other [dict get $neighbours $inst] {
                if {[dict exists $label $other]} {
                    dict incr votes [dict get $label $other]
                }
            }
        }
        if {[dict size $votes] == 0} {
            lappend still $inst
            continue
        }
        lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    foreach {inst name} $found {
        dict set label $inst $name
    }
    set loose $still
}

# Cells on large nets alone, such as the reset register's inverter, take the vote of all their
# nets' cells; only the clock and scan enable nets stay out
foreach inst $loose {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 2000} {
            continue
        }
        foreach other [$net getITerms] {
            set other [$other getInst]
            if {$other ne $inst && [dict exists $label $other]} {
                dict incr votes [dict get $label $other]
            }
        }
    }
    if {[dict size $votes] > 0} {
        dict set label $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
}
set joined [dict create]
foreach group [$block getGroups] {
    set group_of([$group getName]) $group
}
dict for {inst name} $label {
    if {$name ne "top" && [$inst getGroup] eq "NULL"} {
        $group_of($name) addInst $inst
        dict incr joined $name
    }
}
dict for {name count} $joined {
    puts "region $name: $count cells of its logic join"
}

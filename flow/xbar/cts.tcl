# Top clock tree: trunk, matched branches and delay chains by hand, leaf trees by the builder
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] views.tcl]

read_db $build_dir/2_place.odb
load_timing
source [file join [file dirname [info script]] .. common stage.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# Tool-only settings for this stage, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) xbar cts.tcl]
if {[file exists $hook]} {
    source $hook
}

set_wire_rc -clock -layer M5
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Arrival of the rising clock edge at a pin in one corner, midway between early and late
proc arrival {pin corner} {
    set text [with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report - early late]} {
        error "clock tree: no clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Internal insertion of a partition: the mean over its flops behind its clock pin, measured on
# its routed database (partition_clock.tcl) with the edge that a branch gives its pin, about
# 40 ps at SS, or the settings' figure while it is not routed
set branch_slew 40
proc partition_insertion {partition corner} {
    global reports partition_insertion branch_slew
    set measured $reports/clock_inside_${partition}_$corner.rpt
    set text ""
    if {[file exists $measured]} {
        set file [open $measured]
        set text [read $file]
        close $file
    }
    if {[regexp "slew $branch_slew flops pins \\d+ min \[-0-9.\]+ mean (\[-0-9.\]+)" $text - mean]} {
        puts "clock tree: $partition at $corner, $mean ps inside, measured on its routed database"
        return $mean
    }
    set insertion [dict get $partition_insertion $partition $corner]
    puts "clock tree: $partition at $corner, $insertion ps inside, from the settings (not routed yet)"
    return $insertion
}

# A buffer placed by hand, kept by the repairs
set clock_cells {}
proc clock_buffer {cell load_pins location name} {
    global clock_cells
    set inst [insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
        -buffer_name $name -net_name $name]
    lappend clock_cells [get_name $inst]
    return [get_name $inst]
}

proc output_net {inst} {
    return [get_nets -of_objects [get_pins $inst/Y]]
}

# Top registers by place
# All the top's flops hang straight on clk after placement, but those behind a clock gate. A tap
# drives the flops and gates of its place; its registers, gated or not, give its arrival.
# The channel's east half holds spare groups alone; their flops get a tap of their own ("east"),
# since the channel's tap stands in the west half and the middle stage cuts the channel between
# them (r16: on the one tap, its leaf tree took nine levels and 295 ps over the groups' mean).
source [file join [file dirname [info script]] .. common gates.tcl]
set gates [leaf_gates]
size_gates_before_tree $gates

proc place_of {inst} {
    global middle_box
    lassign [$inst getLocation] x y
    if {$y < [$middle_box yMin]} {
        return south
    } elseif {$y < [$middle_box yMax] && $x >= [$middle_box xMax]} {
        return east
    } elseif {$y < [$middle_box yMax]} {
        return channel
    }
    return north
}

set taps [dict create south {} channel {} east {} north {}]
set tap_loads [dict create south {} channel {} east {} north {}]
set middle_box [[$block findInst u_middle] getBBox]
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend taps [place_of $inst] $pin
}
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        dict lappend tap_loads [place_of $inst] [sta::db_to_sta_pin $iterm]
    }
}
foreach place [dict keys $taps] {
    if {[llength [dict get $taps $place]] == 0} {
        error "clock tree: no register at the tap $place"
    }
}

# Taps at the registers' centre, and the leaf trees below them
# Spare flops are sinks of their tap but leave its place to the other registers, where a tap has
# any; the east tap has spare flops alone and stands at their centre.
set tap_nets {}
dict for {place pins} $taps {
    set x 0.0
    set y 0.0
    set counted 0
    set spares_only 1
    foreach pin $pins {
        if {![string match spare_* [get_property [get_property $pin instance] full_name]]} {
            set spares_only 0
            break
        }
    }
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        if {!$spares_only && [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] px py
        set x [expr {$x + double($px) / $dbu}]
        set y [expr {$y + double($py) / $dbu}]
        incr counted
    }
    set centre [list [expr {$x / $counted}] [expr {$y / $counted}]]
    set tap [clock_buffer $leaf_root_buffer [dict get $tap_loads $place] $centre clk_tap_$place]
    dict set tap_of $place $tap
    lappend tap_nets [get_full_name [output_net $tap]]
    puts [format "clock tree: tap %s for %d registers at %.1f %.1f" $place [llength $pins] {*}$centre]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tap_nets -buf_list $leaf_buffers -root_buf $leaf_root_buffer \
    -max_skew $leaf_max_skew -max_slew $leaf_max_slew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gates sized against the leaves beside them
size_gates $gates $leaf_max_slew

# Root, on every partition pin and tap, on the column's centre line
proc cell_width {cell} {
    global dbu
    return [expr {double([[[ord::get_db] findMaster $cell] getWidth]) / $dbu}]
}
set column_west [expr {$west_x + $group_width}]
set column_east $east_x
set column_centre [expr {($column_west + $column_east) / 2}]
set groups {u_group0 u_group1 u_group2 u_group3}
set partition_pins [lmap name [concat $groups u_middle] {get_pins $name/clk}]
set root_place [list [expr {$column_centre - [cell_width $clock_root_cell] / 2}] $clock_root_y]
set root [clock_buffer $clock_root_cell [concat $partition_pins [lmap tap [dict values $tap_of] {get_pins $tap/A}]] \
    $root_place clk_root]

# Group branches
# One buffer a side, halfway up, drives the last buffers of its two groups. A last buffer stands
# at the sliver's mouth, beside the column's edge, those of the south groups 11 um lower; the
# east ones mirror the west ones about the column's centre line.
set west_edge [expr {$column_west + $clock_branch_inset}]
set east_edge [expr {2 * $column_centre - $west_edge - [cell_width $clock_branch_cell]}]
set side_y [expr {($clock_root_y + $clock_branch_top - $clock_branch_drop) / 2}]
set sides [dict create \
    west [clock_buffer $clock_branch_cell [list [get_pins u_group0/clk] [get_pins u_group1/clk]] \
        [list $west_edge $side_y] clk_side] \
    east [clock_buffer $clock_branch_cell [list [get_pins u_group2/clk] [get_pins u_group3/clk]] \
        [list $east_edge $side_y] clk_side]]
foreach group $groups {
    set pin [[[$block findInst $group] findITerm clk] getBBox]
    set pin_x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
    set pin_y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
    set x [expr {$pin_x < $column_centre ? $west_edge : $east_edge}]
    set y [expr {$pin_y < $north_y ? $clock_branch_top - $clock_branch_drop : $clock_branch_top}]
    set branch [clock_buffer $clock_branch_cell [list [get_pins $group/clk]] [list $x $y] clk_branch]
    lappend branch_nets [output_net $branch]
    puts [format "clock tree: %s pin at %.2f %.2f, its branch buffer at %.1f %.1f, %.1f um apart" $group \
        $pin_x $pin_y $x $y [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
}
set_net_routing -layers $clock_branch_layers -match_length 1 $branch_nets
set_net_routing -layers $clock_trunk_layers [lmap side [dict values $sides] {output_net $side}]

# Trunk from the port to the root
set trunk_nets [list [output_net $root]]
foreach location [concat [list $clock_port_buffer] $clock_trunk_buffers] {
    set trunk [clock_buffer $clock_trunk_cell [list [get_pins $root/A]] $location clk_trunk]
    lappend trunk_nets [output_net $trunk]
}
set_net_routing -layers $clock_trunk_layers $trunk_nets

# Hops to the registers of the channel and of the north end
set entry [dict create south [get_pins [dict get $tap_of south]/A] middle [get_pins u_middle/clk]]
foreach {place hops} [list channel $channel_hops east $east_hops north $north_hops] {
    set hop_cells {}
    foreach location $hops {
        lappend hop_cells [clock_buffer $clock_branch_cell [list [get_pins [dict get $tap_of $place]/A]] $location clk_hop]
    }
    set_net_routing -layers $clock_trunk_layers [lmap hop $hop_cells {output_net $hop}]
    dict set entry $place [get_pins [lindex $hop_cells 0]/A]
}

# Legal places, kept from here on
proc settle {cells} {
    global block
    detailed_placement
    foreach name $cells {
        [$block findInst $name] setPlacementStatus FIRM
    }
    estimate_parasitics -placement
}
settle $clock_cells

# Target: the groups' mean register arrival
set corners {slow fast}
foreach corner $corners {
    dict set group_inside $corner [partition_insertion port_group $corner]
    dict set middle_inside $corner [partition_insertion middle_stage $corner]
}

# Delay chains
# A chain of n stages of L um makes up what a sink set lacks at SS and FF. The stage delays of the
# settings give n and a first L; L is then found by measurement (secant steps on the SS error),
# for n and its two neighbours, and the (n, L) with the smallest error at either corner stays.
# Each chain starts beside the root and runs back and forth across the column's south end.
proc stage_delay {coefficients length} {
    lassign $coefficients a b c
    return [expr {$a + $b * $length + $c * $length * $length}]
}

proc plan_chain {slow fast} {
    global delay_stage_slow delay_stage_fast delay_stage_lengths
    lassign $delay_stage_lengths shortest longest
    set best {0 0}
    set best_error [expr {max(abs($slow), abs($fast))}]
    for {set stages 1} {$stages <= 16} {incr stages} {
        for {set length $shortest} {$length <= $longest} {incr length} {
            set error [expr {max(abs($slow - $stages * [stage_delay $delay_stage_slow $length]), \
                abs($fast - $stages * [stage_delay $delay_stage_fast $length]))}]
            if {$error < $best_error} {
                set best [list $stages $length]
                set best_error $error
            }
        }
    }
    return $best
}

# Length of n stages that gives the SS delay by the settings
proc stage_length {stages slow} {
    global delay_stage_slow delay_stage_lengths
    lassign $delay_stage_lengths shortest longest
    lassign $delay_stage_slow a b c
    set per_stage [expr {double($slow) / $stages - $a}]
    set length [expr {$per_stage <= 0 ? $shortest : (-$b + sqrt($b * $b + 4 * $c * $per_stage)) / (2 * $c)}]
    return [expr {min(max(round($length), $shortest), $longest)}]
}

# Places of n buffers, each L um on from the one before, walking east or west between the
# region's edges and north
proc chain_places {start direction stages length} {
    global delay_region
    lassign $delay_region west south east north
    lassign $start x y
    set places {}
    for {set i 0} {$i < $stages} {incr i} {
        set left $length
        while {$left > 0} {
            set room [expr {$direction > 0 ? $east - $x : $x - $west}]
            if {$left <= $room} {
                set x [expr {$x + $direction * $left}]
                set left 0
            } else {
                set x [expr {$direction > 0 ? $east : $west}]
                set rise [expr {min($left - $room, $north - $y)}]
                set y [expr {$y + $rise}]
                set left [expr {$left - $room - $rise}]
                set direction [expr {-$direction}]
                if {$y >= $north} {
                    set y $south
                }
            }
        }
        lappend places [list $x $y]
    }
    return $places
}

# What a chain still lacks: the target less the mean arrival at its registers, or at the middle
# stage's pin plus the tree inside, and less what routing adds to it against the groups
proc chain_error {place corner} {
    global taps middle_inside group_inside groups clock_route_shift
    set target [expr {[mean_arrival [lmap group $groups {get_pins $group/clk}] $corner] + [dict get $group_inside $corner]}]
    if {$place eq "middle"} {
        set arrival [expr {[arrival [get_pins u_middle/clk] $corner] + [dict get $middle_inside $corner]}]
    } else {
        set arrival [mean_arrival [dict get $taps $place] $corner]
    }
    return [expr {$target - $arrival - [dict get $clock_route_shift $place $corner]}]
}

proc build_chain {place plan start direction} {
    global clock_delay_cell clock_delay_layers entry
    lassign $plan stages length
    set built {}
    if {$stages == 0} {
        return $built
    }
    foreach location [chain_places $start $direction $stages $length] {
        lappend built [clock_buffer $clock_delay_cell [list [dict get $entry $place]] $location clk_delay]
    }
    set_net_routing -layers $clock_delay_layers [lmap cell $built {output_net $cell}]
    detailed_placement
    estimate_parasitics -placement
    return $built
}

proc remove_chain {built} {
    global clock_cells
    foreach cell $built {
        set clock_cells [lsearch -all -inline -not -exact $clock_cells $cell]
        remove_buffers [list $cell]
    }
}

# Each chain's first buffer stands beside the root before any chain is measured, so that the
# root's net keeps one shape while the chains grow behind them.
set chains [dict create]
set chain_index 0
foreach place {middle south channel east north} {
    set start [list [expr {[lindex $root_place 0] + 2.0}] [expr {$clock_root_y + 1.0 + 2.0 * $chain_index}]]
    dict set chain_start $place $start
    dict set chain_direction $place [expr {$chain_index % 2 ? -1 : 1}]
    set head [clock_buffer $clock_delay_cell [list [dict get $entry $place]] $start clk_delay]
    dict set chain_head $place $head
    incr chain_index
}
settle [dict values $chain_head]
foreach place {middle south channel east north} {
    set start [dict get $chain_start $place]
    set direction [dict get $chain_direction $place]
    set missing [list [chain_error $place slow] [chain_error $place fast]]
    set best_plan {0 0}
    set best_error [expr {max(abs([lindex $missing 0]), abs([lindex $missing 1]))}]
    set planned [lindex [plan_chain {*}$missing] 0]
    lassign $delay_stage_lengths shortest longest
    foreach stages [list $planned [expr {$planned - 1}] [expr {$planned + 1}]] {
        if {$stages < 1} {
            continue
        }
        set tried {}
        set length [stage_length $stages [lindex $missing 0]]
        for {set step 0} {$step < 4 && $length ni [dict keys $tried]} {incr step} {
            set built [build_chain $place [list $stages $length] $start $direction]
            set left [list [chain_error $place slow] [chain_error $place fast]]
            remove_chain $built
            set error [expr {max(abs([lindex $left 0]), abs([lindex $left 1]))}]
            puts [format "clock tree: chain %s, %d stages of %d um, %.1f ps left at SS and %.1f at FF" \
                $place $stages $length {*}$left]
            if {$error < $best_error} {
                set best_plan [list $stages $length]
                set best_error $error
            }
            dict set tried $length [lindex $left 0]
            # Next length: a secant through the two nearest tries, or a 20 um step
            set lengths [lsort -integer [dict keys $tried]]
            if {[llength $lengths] == 1} {
                set next [expr {[lindex $left 0] > 0 ? $length + 20 : $length - 20}]
            } else {
                set pairs [lsort -real -index 1 [lmap l $lengths {list $l [expr {abs([dict get $tried $l])}]}]]
                lassign [lindex $pairs 0] l1
                lassign [lindex $pairs 1] l2
                set e1 [dict get $tried $l1]
                set e2 [dict get $tried $l2]
                set next [expr {$e1 == $e2 ? $l1 + 5 : round($l1 - $e1 * ($l2 - $l1) / ($e2 - $e1))}]
            }
            set length [expr {min(max($next, $shortest), $longest)}]
        }
    }
    set built [build_chain $place $best_plan $start $direction]
    puts [format "clock tree: chain %s, %d stages of %d um, %.1f ps left at SS and %.1f at FF" $place {*}$best_plan \
        [chain_error $place slow] [chain_error $place fast]]

    # Trim: the size of the buffer that drives the entry, a few ps a step
    set last [expr {[llength $built] > 0 ? [lindex $built end] : [dict get $chain_head $place]}]
    set best_cell [get_property [get_cells $last] ref_name]
    set best_error [expr {max(abs([chain_error $place slow]), abs([chain_error $place fast]))}]
    foreach cell $trim_cells {
        replace_cell [get_cells $last] $cell
        estimate_parasitics -placement
        set error [expr {max(abs([chain_error $place slow]), abs([chain_error $place fast]))}]
        if {$error < $best_error} {
            set best_cell $cell
            set best_error $error
        }
    }
    replace_cell [get_cells $last] $best_cell
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock tree: chain %s ends on %s, %.1f ps left at SS and %.1f at FF" $place $best_cell \
        [chain_error $place slow] [chain_error $place fast]]
    foreach name $built {
        [$block findInst $name] setPlacementStatus FIRM
    }
    dict set chains $place [concat [dict get $chain_head $place] $built]
}

# The tree stays as built: hand-placed cells and the leaf trees below the taps
foreach name $clock_cells {
    set_dont_touch [get_cells $name]
    set_dont_touch [output_net $name]
}
set nets [lmap tap [dict values $tap_of] {sta::sta_to_db_net [output_net $tap]}]
set leaf_cells 0
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr leaf_cells
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "clock tree: $leaf_cells buffers of the leaf trees kept as built"

# Balance as built
# Every partition's pin arrival plus its inside, and the taps' registers, against the groups'
# mean at both corners.
foreach corner $corners {
    dict set target $corner [expr {[mean_arrival [lmap group $groups {get_pins $group/clk}] $corner] \
        + [dict get $group_inside $corner]}]
}
set balance [open $reports/cts_clock_balance.rpt w]
puts $balance "Arrivals from the placement's wires; the chains aim at the routing's shift against the groups"
puts $balance [format "%-10s %10s %10s %10s %10s %10s %10s" sinks slow_ps fast_ps slow_off fast_off slow_aim fast_aim]
foreach name [concat $groups u_middle [dict keys $taps]] {
    set row {}
    foreach corner $corners {
        if {[string match u_* $name]} {
            set inside [expr {$name eq "u_middle" ? [dict get $middle_inside $corner] : [dict get $group_inside $corner]}]
            set sink [expr {[arrival [get_pins $name/clk] $corner] + $inside}]
        } else {
            set sink [mean_arrival [dict get $taps $name] $corner]
        }
        lappend row $sink
    }
    set aim {0.0 0.0}
    set place [expr {$name eq "u_middle" ? "middle" : $name}]
    if {[dict exists $clock_route_shift $place]} {
        set aim [lmap corner $corners {expr {-[dict get $clock_route_shift $place $corner]}}]
    }
    set line [format "%-10s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $name {*}$row \
        [expr {[lindex $row 0] - [dict get $target slow]}] [expr {[lindex $row 1] - [dict get $target fast]}] {*}$aim]
    puts $balance $line
    puts "clock tree: $line"
}
close $balance

# Constraints behind the tree
# Port delays count from the mean clock arrival at the top's registers.
unset_case_analysis [get_ports scan_en]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Links between partitions
# A net that joins partition pins alone crosses a sliver, which has no rows: no repair may buffer
# it, here or at routing. Their hold rests on the clock alignment above.
set links 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $iterms] < 2} {
        continue
    }
    set partition_only 1
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set partition_only 0
            break
        }
    }
    if {$partition_only} {
        $net setDoNotTouch 1
        incr links
    }
}
puts "clock tree: $links links between partitions kept from repair"

# Setup repair in the functional mode, with the scan_en tree held
set setup_margin 10
set scan_tree [scan_enable_tree]
foreach inst $scan_tree {
    $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
foreach inst $scan_tree {
    $inst setDoNotTouch 0
}

# Hold repair with scan_en free, paths into and out of the partitions included
# The partitions' views are written from their routed databases with the finish stage's
# parasitics, one corner a session, so they carry the trees' whole latency at each corner, and the
# top repairs hold at the partitions' pins as sign-off times it there (r08: -16.3 ps at FF on
# group 1's ingress inputs, which an earlier exclusion had left to flat timing). The margin
# covers what flat timing reads beyond the views: 4 to 6 ps inside a block, up to 9 ps at group
# 1's ingress pins in r07 and r08, and at a margin of 10 ps, -3.4 ps at group 0's in r09.
set hold_margin 15
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def

# Reports
estimate_parasitics -placement
write_summary cts

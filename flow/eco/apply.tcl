# Metal-only ECO on a released routed database: spare cells rewired, touched nets routed again
# No cell is added, moved, resized or removed, fill included. Timing misses that the patch leaves
# are repaired with spare buffers only. Stops with "eco stopped:" on anything else.

set start_dir $::env(START_DIR)
set patch_file $::env(PATCH_FILE)
set eco_reach $::env(ECO_REACH_UM)
set eco_hold_margin $::env(ECO_HOLD_MARGIN_PS)
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] views.tcl]

read_db $start_dir/5_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common stage.tcl]
set reports $build_dir/reports
file mkdir $reports

proc stop {message} {
    error "eco stopped: $message"
}

# Timing figures in the functional mode: setup at SS, hold at FF and SS
proc timing_figures {} {
    set_case_analysis 0 [get_ports scan_en]
    set figures [list [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
        [worst_slack -min -corner slow] [worst_slack -max -corner fast]]
    unset_case_analysis [get_ports scan_en]
    lappend figures [worst_slack -min -corner fast]
    return $figures
}

proc signal_wire_um {nets} {
    global dbu
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    return [expr {double($length) / $dbu}]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/final_$corner.spef
}
set before [timing_figures]
set electrical_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set wire_before [signal_wire_um [signal_nets]]

# Every cell as released, fill and taps included
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Patch connections
# A spare input leaves its tie net, a compare pin leaves its old net, and every net whose pins
# change loses its wires.
source $patch_file
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        stop "no net $name in the released database"
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        stop "no instance $name in the released database"
    }
    return $inst
}

# Spare cells and their ties are dont_touch, which bars every edit: the flag is lifted for the
# edit and set again after it.
proc reconnect {inst_name pin_name net} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        stop "$inst_name has no pin $pin_name"
    }
    set held [list $inst $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend held [$iterm getNet]
    }
    set flags [lmap object $held {$object isDoNotTouch}]
    foreach object $held {
        $object setDoNotTouch 0
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    foreach object $held flag $flags {
        $object setDoNotTouch $flag
    }
}

global_route -start_incremental

foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        stop "net $name exists already"
    }
    odb::dbNet_create $block $name
}
foreach connection $eco_connections {
    lassign $connection inst_name pin_name net_name
    set net [find_net $net_name]
    if {$inst_name eq "port"} {
        set bterm [$block findBTerm $pin_name]
        set old_net [$bterm getNet]
        touch $old_net
        $bterm disconnect
        $bterm connect $net
        touch $net
        # The released net keeps its driver and the port's name, and a netlist written from the
        # database would join that driver to the port again: it takes a name of the ECO's.
        if {$old_net ne "NULL" && [$old_net getName] eq $pin_name} {
            $old_net rename eco_$::env(ECO_NAME)_released_[regsub -all {[^A-Za-z0-9_]} $pin_name _]
        }
        continue
    }
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {[string match spare_* $inst_name] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"
            && ![regexp {^spare_\d+_(high|low)$} [[$iterm getNet] getName]]} {
        stop "spare $inst_name pin $pin_name is in use already"
    }
    reconnect $inst_name $pin_name $net
}
puts "eco: [llength $eco_connections] pins connected, [llength $eco_new_nets] new nets"

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Detailed route of the touched nets
# The router can stop on a pin that it finds no access to (DRT-1231) on a net that was not
# touched; those nets lose their wires too and the route runs again, twice at most.
proc route {round} {
    global reports signal_layers
    return [catch {detailed_route -bottom_routing_layer M2 -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $reports/eco_$::env(ECO_NAME)_drc_$round.rpt -verbose 1} message]
}
set round 1
while {[route $round]} {
    if {$round >= 3} {
        stop "detailed route failed in round $round"
    }
    incr round
}

# Spare buffers in front of hold misses
# An end under the margin gets the nearest free spare that repeats a signal without inverting it:
# a buffer, an XOR with its tied-low input, or an AO22 with A2 tied high. Its input takes the
# end's old net.
proc free_repeaters {} {
    set found {}
    set inverters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] ne "NULL"} {
            continue
        }
        if {[regexp {^(spare_\d+)_(buf|xor|ao)$} [$inst getName]]} {
            lappend found [list $inst]
        } elseif {[regexp {^(spare_\d+)_inv[01]$} [$inst getName] -> group]} {
            dict lappend inverters $group $inst
        }
    }
    # A group's two free inverters in a row repeat a signal too
    dict for {group pair} $inverters {
        if {[llength $pair] == 2} {
            lappend found [lsort $pair]
        }
    }
    return $found
}

proc write_views {} {
    global build_dir
    write_db $build_dir/5_eco.odb
    write_def $build_dir/final.def
    write_verilog $build_dir/final.v
    extract_routed $build_dir/final.def [lmap corner {slow typical fast} {file join $build_dir final_$corner.spef}]
}

write_views
set kept [dict create]
set hold_rounds 0
set hold_buffers {}
while {1} {
    set figures [timing_figures]
    lassign $figures setup_slow hold_fast hold_slow setup_fast hold_shift_free
    if {$setup_slow < 0} {
        stop "setup misses by [format %.1f $setup_slow] ps after the patch, which no spare can repair here"
    }
    # An end still met but under the margin keeps its hold where its setup slack at SS has no room
    # for a spare in front of it: a spare AO22 added 57 ps at SS to an output stage input of the
    # second trial, whose hold the rerouted neighbours had taken from 5.1 to 4.9 ps, and broke its
    # setup. An end that misses hold gets the spare, and the setup check after it decides.
    set misses {}
    set miss_hold [dict create]
    set setup_room 70.0
    set_case_analysis 0 [get_ports scan_en]
    foreach corner {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 50 \
                -endpoint_path_count 1 -slack_max $eco_hold_margin] {
            set pin_name [get_full_name [$path_end pin]]
            set hold_slack [expr {[$path_end slack] * 1e12}]
            set setup_slack [get_property [get_pins $pin_name] slack_max]
            if {$setup_slack < $setup_room && $hold_slack >= 0} {
                dict set kept $pin_name [list [format %.1f $hold_slack] [format %.1f $setup_slack]]
                continue
            }
            lappend misses $pin_name
            if {![dict exists $miss_hold $pin_name] || $hold_slack < [dict get $miss_hold $pin_name]} {
                dict set miss_hold $pin_name $hold_slack
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    set misses [lsort -unique $misses]
    if {[llength $misses] == 0} {
        break
    }
    if {$hold_rounds >= 3} {
        stop "hold still misses at [join $misses {, }] after $hold_rounds rounds of spare buffers"
    }
    incr hold_rounds
    global_route -start_incremental
    foreach pin_name $misses {
        set pin [get_pins $pin_name]
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set iterm [[find_inst $inst_name] findITerm [get_property $pin lib_pin_name]]
        set location [$iterm getBBox]
        set x [expr {([$location xMin] + [$location xMax]) / 2}]
        set y [expr {([$location yMin] + [$location yMax]) / 2}]
        # Where setup has little room and hold lacks under 10 ps, the nearest buffer or pair of
        # a group's inverters, the fastest of the repeaters, goes first: the port trial's register
        # of spare_in[0] lacked 0.3 ps of hold after two spares, and the nearest third spare, a
        # buffer 11 um away, cost its setup 63 ps. Elsewhere a pair comes last, since it takes
        # two cells.
        set fast_first [expr {[get_property $pin slack_max] < $setup_room && [dict get $miss_hold $pin_name] > -10.0}]
        set best {}
        set best_rank {2 inf}
        foreach candidate [free_repeaters] {
            set box [[lindex $candidate 0] getBBox]
            set distance [expr {hypot([$box xMin] - $x, [$box yMin] - $y) / $dbu}]
            set fast [expr {[llength $candidate] == 2 || [string match *_buf [[lindex $candidate 0] getName]]}]
            set slow [expr {$fast_first ? !$fast : ([llength $candidate] == 2)}]
            if {$distance <= $eco_reach && ($slow < [lindex $best_rank 0]
                    || ($slow == [lindex $best_rank 0] && $distance < [lindex $best_rank 1]))} {
                set best $candidate
                set best_rank [list $slow $distance]
            }
        }
        set best_distance [lindex $best_rank 1]
        if {$best eq {} || $best_distance > $eco_reach} {
            stop "no free spare within $eco_reach um of $pin_name repairs its hold"
        }
        set old [$iterm getNet]
        set spares {}
        foreach inst $best {
            set spare [$inst getName]
            regexp {^(spare_\d+)_(\w+)$} $spare -> group kind
            set net [odb::dbNet_create $block eco_hold_[llength $hold_buffers]_[llength $spares]]
            reconnect $spare [expr {$kind eq "ao" ? "A1" : "A"}] $old
            if {$kind eq "ao"} {
                reconnect $spare A2 [find_net ${group}_high]
            }
            reconnect $spare Y $net
            set old $net
            lappend spares $spare
        }
        reconnect $inst_name [get_property $pin lib_pin_name] $net
        lappend hold_buffers [list [join $spares +] $pin_name [format %.1f $best_distance]]
    }
    dict for {name touched_net} $touched {
        set wire [$touched_net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    incr round
    if {[route $round]} {
        stop "detailed route failed after the hold buffers"
    }
    write_views
}

# Slew and load
# No spare can be resized, so a new slew or capacitance miss on a patched net stops the stage.
set electrical_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
if {[lindex $electrical_after 0] > [lindex $electrical_before 0] \
        || [lindex $electrical_after 1] > [lindex $electrical_before 1]} {
    report_check_types -max_slew -max_capacitance -violators
    stop "slew or capacitance misses after the patch: [lindex $electrical_after 0] pins over the slew\
        limit and [lindex $electrical_after 1] over the load limit, against [join $electrical_before { and }]\
        released"
}

# Nothing placed may differ from the release
set cells_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend cells_changed "$name added"
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend cells_changed "$name moved or resized"
    }
}
if {[llength $cells_changed] > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
    stop "cells changed: [join [lrange $cells_changed 0 9] {, }]"
}

# Summary
set after [timing_figures]
set wire_after [signal_wire_um [signal_nets]]
set summary [open $reports/eco_$::env(ECO_NAME)_summary.rpt w]
foreach {name index} {setup_slow_ps 0 hold_fast_ps 1 hold_slow_ps 2 setup_fast_ps 3 hold_fast_scan_free_ps 4} {
    puts $summary [format "%-24s before %7.1f after %7.1f" $name [lindex $before $index] [lindex $after $index]]
}
puts $summary [format "signal_wire_um           before %9.1f after %9.1f added %.1f" $wire_before $wire_after \
    [expr {$wire_after - $wire_before}]]
puts $summary "slew_misses              before [lindex $electrical_before 0] after [lindex $electrical_after 0]"
puts $summary "capacitance_misses       before [lindex $electrical_before 1] after [lindex $electrical_after 1]"
puts $summary "nets_touched [dict size $touched]"
puts $summary "hold_buffers [llength $hold_buffers]"
dict for {pin_name figures} $kept {
    puts $summary "hold_kept $pin_name hold [lindex $figures 0] setup [lindex $figures 1]"
}
foreach buffer $hold_buffers {
    puts $summary "hold_buffer [join $buffer { }]"
}
puts $summary "route_rounds $round"
close $summary
puts "eco: [dict size $touched] nets routed again, [llength $hold_buffers] spare hold buffers"

# Top ECO: the last setup and hold misses on the routed database, against the extracted wires
# It starts from the routed database and its extraction, never from its own output, so a rerun
# gives the same result. Only new and changed cells move, and only their nets are routed again.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] views.tcl]

read_db $build_dir/4_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common stage.tcl]
set reports $build_dir/reports
source [file join [file dirname [info script]] .. common eco_procs.tcl]

# Tool-only settings for this stage, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) xbar eco.tcl]
if {[file exists $hook]} {
    source $hook
}

# Extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/4_route.spef
}

# Margins
# Routing repaired hold on global routes to 15 ps, and sign-off then read 1.0 ps at the
# partitions' pins (r12): the extracted branches came out slower than the estimates. Here the
# wires are extracted as sign-off extracts them, so the margins only cover the router's changes
# around the new cells and the flat timing's 4 to 6 ps of worse hold inside a block.
set eco_setup_margin 5
set eco_hold_margin 10

# Timing as routed
set_case_analysis 0 [get_ports scan_en]
set eco_before [list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
unset_case_analysis [get_ports scan_en]
puts "eco: before, setup [format %.1f [lindex $eco_before 0]] ps (TNS [format %.1f [lindex $eco_before 1]]),\
    hold [format %.1f [lindex $eco_before 2]] ps (TNS [format %.1f [lindex $eco_before 3]])"

# Delay cells that drive long wires on paths under a bound take a plain buffer
# Hold repair on estimated wires made some input buffers of the top's ports delay cells, each
# driving the whole wire to its register: bank 24's free-address queue's fill_addr[4] ran through
# an HB1xp67 into 69 um of wire (8.5 to 14.3 fF as routed, 106 to 158 ps at SS). A plain
# buffer drives the wire, and hold repair then puts the delay that the end needs next to its
# pin, where it drives one pin.
proc delay_cells_off_long_wires {bound min_length_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set swapped {}
    set_case_analysis 0 [get_ports scan_en]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $bound] {
        foreach point [get_property $path_end points] {
            set inst [get_property [get_property $point pin] instance]
            if {$inst eq "" || ![regexp {^HB\dxp67_ASAP7_75t_R$} [get_property $inst ref_name]]} {
                continue
            }
            set cell [sta::sta_to_db_inst $inst]
            set net [[$cell findITerm Y] getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL" || [lsearch -exact $swapped $cell] >= 0} {
                continue
            }
            set length [expr {double([[$net getWire] getLength]) / $dbu}]
            if {$length >= $min_length_um} {
                puts "eco: delay cell [$cell getName] drives [format %.1f $length] um on the path to\
                    [get_full_name [get_property $path_end endpoint]]: [[$cell getMaster] getName] to BUFx2_ASAP7_75t_R"
                $cell swapMaster $buffer
                lappend swapped $cell
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    puts "eco: [llength $swapped] delay cells on long wires made plain buffers"
    return $swapped
}

# One round of repair: the repairs, then the changed cells legalized and their nets routed again
# and extracted. Rerouting moved the first top's worst hold from 10.1 ps in the repair's own
# estimate to 5.8 ps as extracted, so a second round starts from the new extraction.
proc eco_round {round {near_bound {}}} {
    global block build_dir reports eco_setup_margin eco_hold_margin
    remove_fillers
    global_route -start_incremental

    # Clock nets stay as built
    set clock_cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_} [$inst getName]] || [string match {*clkbuf*} [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend clock_cells $inst
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The round on near endpoints first takes delay cells off their long wires
    # Hold repair may not size those buffers back into delay cells (it did, on 35 of them)
    set setup_aim $eco_setup_margin
    set setup_moves {}
    set wire_drivers {}
    if {$near_bound ne ""} {
        set wire_drivers [delay_cells_off_long_wires $near_bound 20.0]
        set setup_aim $near_bound
        set setup_moves -skip_vt_swap
    }

    # Setup repair, with the scan_en tree held
    set scan_tree [scan_enable_tree]
    foreach inst $scan_tree {
        $inst setDoNotTouch 1
    }
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_aim -skip_cell_moves {*}$setup_moves
    foreach inst $scan_tree {
        $inst setDoNotTouch 0
    }
    unset_case_analysis [get_ports scan_en]

    # Hold repair with scan_en free, the partitions' pins by their views
    # Only ends under the margin are repaired: padding every end further took 2,758 hold cells
    # on the first extracted top.
    set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    unset_dont_use $hold_cells
    foreach inst $wire_drivers {
        $inst setDoNotTouch 1
    }
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_cell_moves \
        -hold_missed_only

    # Hold ends that repair leaves get a delay cell of their own in front of their pin
    set stubborn 0
    foreach corner {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100 \
            -endpoint_path_count 1 -slack_max 0] {
            set pin [get_full_name [$path_end pin]]
            insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $pin] \
                -buffer_name eco_hold -net_name eco_hold
            incr stubborn
        }
    }
    set_dont_use $hold_cells
    foreach inst $wire_drivers {
        $inst setDoNotTouch 0
    }
    foreach inst $clock_cells {
        $inst setDoNotTouch 0
    }

    # New and resized cells of this round
    set changed {}
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend changed $inst
            incr added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }

    # Legalize the changed cells alone
    legalize_alone $changed

    # Nets of the changed cells lose their wires and are routed again
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1

    # Fill, as in the routing stage
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect

    write_def $build_dir/5_eco.def
    extract_routed $build_dir/5_eco.def [list $build_dir/5_eco.spef]
    puts "eco: round $round, [llength $changed] cells changed, $added of them new, $stubborn given a delay\
        cell of their own, [dict size $touched] nets routed again"
    return [list [llength $changed] $added $stubborn [dict size $touched]]
}

set counts {0 0 0 0}
for {set round 1} {$round <= 2} {incr round} {
    set figures [eco_round $round]
    set counts [lmap total $counts figure $figures {expr {$total + $figure}}]
    set hold_wns [worst_slack -min -corner fast]
    puts "eco: round $round, hold [format %.1f $hold_wns] ps at FF as extracted"
    if {$hold_wns >= $eco_hold_margin - 1.0} {
        break
    }
}

# A round on the near endpoints
# The release lists the setup endpoints under 50 ps at SS by unit, and no unit's count may
# rise against the release before. This round aims setup repair (sizes and buffers, no
# threshold swaps) at the bound, after the delay cells on those paths' long wires became plain
# buffers; hold repair then adds what the ends need next to their pins. The bound stands 5 ps
# over the listed 50 ps, for the router's changes and sign-off's own extraction.
set rounds [expr {min($round, 2)}]
set near_bound 55
set figures [eco_round near $near_bound]
incr rounds
set counts [lmap total $counts figure $figures {expr {$total + $figure}}]
set hold_wns [worst_slack -min -corner fast]
puts "eco: near round, hold [format %.1f $hold_wns] ps at FF as extracted"
if {$hold_wns < $eco_hold_margin - 1.0} {
    set figures [eco_round last]
    incr rounds
    set counts [lmap total $counts figure $figures {expr {$total + $figure}}]
    puts "eco: last round, hold [format %.1f [worst_slack -min -corner fast]] ps at FF as extracted"
}
lassign $counts changed added stubborn touched

# Delay cells on near endpoints
# Hold repair on estimated wires had made the free-address queues' input buffers delay cells:
# bank 12's fill_addr[7] ran through an HB1xp67 at +9.2 ps of setup with 122 ps of hold at FF
# (release 1.2's first layout, 35 such ends against 16). As extracted, a delay cell on a path
# under the bound takes the next smaller delay cell, or a plain buffer, while its end keeps
# 2 ps over the hold margin.
set lightened [lighten_delay_cells $near_bound $eco_hold_margin]
if {[llength $lightened] > 0} {
    set relit [reroute_lightened $lightened M7 $reports/eco_drc.rpt]
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    write_def $build_dir/5_eco.def
    extract_routed $build_dir/5_eco.def [list $build_dir/5_eco.spef]
    incr touched $relit
    puts "eco: [llength $lightened] delay cells made lighter under $near_bound ps, $relit nets routed again,\
        hold [format %.1f [worst_slack -min -corner fast]] ps at FF as extracted"
}

# Threshold recovery
# The partitions' recovery stage, run here on the repaired top: a cell with setup slack to spare
# at SS takes the slower threshold twin of its footprint while every path through it keeps
# 55 ps, and the swaps are checked again on the output's own extraction.
set recover_in_session 1
set recover_to 5_eco
source [file join [file dirname [info script]] .. common recover.tcl]

check_antennas -report_file $reports/eco_antennas.rpt
check_placement -verbose

# The finish stage's files, written anew
write_db $build_dir/5_eco.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extract_routed $build_dir/final.def [lmap corner {slow typical fast} {file join $build_dir final_$corner.spef}]

# Reports on the written parasitics
write_summary eco
set summary [open $reports/eco_summary.rpt a]
puts $summary "before: setup_wns_ps [format %.1f [lindex $eco_before 0]] setup_tns_ps [format %.1f [lindex $eco_before 1]]\
    hold_wns_fast_ps [format %.1f [lindex $eco_before 2]] hold_tns_fast_ps [format %.1f [lindex $eco_before 3]]"
puts $summary "eco_rounds $rounds cells_changed $changed cells_added $added\
    stubborn_hold_ends $stubborn nets_rerouted $touched delay_cells_lightened [llength $lightened]"
close $summary

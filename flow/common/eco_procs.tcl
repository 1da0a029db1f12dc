# Procedures of the ECO stages of the partitions and of the top: delay cells on setup paths made
# lighter once the layout is extracted, and changed cells placed and routed again
#
# Hold repair before extraction can leave a path more delay than its extracted wires need: the
# scan input of the port group's first chain kept 22 ps of hold at FF behind two delay cells and
# missed setup at SS by 2.4 ps at sign-off. Once the repaired layout is extracted, a delay cell
# on a path under the setup margin takes the next smaller delay cell, or a plain buffer, while
# its end keeps 2 ps over the hold margin; those cells are placed and routed again. A delay cell
# can also drive other ends, whose hold only falls when it gets lighter: the level's worst hold
# at FF may not fall under 2 ps over the margin, or under what it was, if it was already lower.
proc lighten_delay_cells {setup_margin hold_margin} {
    set lighter {
        HB4xp67_ASAP7_75t_R {HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
        HB3xp67_ASAP7_75t_R {HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
        HB2xp67_ASAP7_75t_R {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
        HB1xp67_ASAP7_75t_R {BUFx2_ASAP7_75t_R}
    }
    set db [ord::get_db]
    set changed {}
    set_case_analysis 0 [get_ports scan_en]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $setup_margin] {
        set end [get_property $path_end endpoint]
        set cells {}
        foreach point [get_property $path_end points] {
            set inst [get_property [get_property $point pin] instance]
            if {$inst ne "" && [dict exists $lighter [get_property $inst ref_name]] && [lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
        }
        foreach inst $cells {
            if {[get_property [find_timing_paths -path_delay max -corner slow -to $end] slack] >= $setup_margin} {
                break
            }
            set cell [sta::sta_to_db_inst $inst]
            set start [[$cell getMaster] getName]
            set kept $start
            set floor [expr {min($hold_margin + 2, [worst_slack -min -corner fast])}]
            foreach master [dict get $lighter $start] {
                $cell swapMaster [$db findMaster $master]
                if {[get_property [find_timing_paths -path_delay min -corner fast -to $end] slack] < $hold_margin + 2
                        || [worst_slack -min -corner fast] < $floor} {
                    break
                }
                set kept $master
                if {[get_property [find_timing_paths -path_delay max -corner slow -to $end] slack] >= $setup_margin} {
                    break
                }
            }
            $cell swapMaster [$db findMaster $kept]
            if {$kept ne $start} {
                lappend changed $cell
                puts "eco: delay cell [$cell getName] on the path to [get_full_name $end] from $start to $kept"
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    puts "eco: [llength $changed] delay cells made lighter on setup misses"
    return $changed
}

# Legalize the given cells alone: every other placed cell is locked around the placer
proc legalize_alone {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets of the given cells lose their wires, so that the router routes them again; the count of
# nets whose wires went
proc unroute_nets_of {cells} {
    set count 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
    }
    return $count
}

# Lightened cells placed and routed again, up to the given layer
proc reroute_lightened {cells top_layer drc_report} {
    remove_fillers
    global_route -start_incremental
    legalize_alone $cells
    set count [unroute_nets_of $cells]
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
    return $count
}

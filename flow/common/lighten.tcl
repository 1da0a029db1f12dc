# Delay cells on setup paths made lighter, once the layout is extracted
# Sourced by the ECO stages of the partitions and of the top.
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

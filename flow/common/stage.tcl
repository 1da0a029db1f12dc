# Work shared by the stages after placement

# Cells of the scan_en buffer tree
# Repairs with scan_en at 0 see the tree untimed and size it down; the stages hold it then.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set cells {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $cells
}

# Buffers on the ports, which a level's hold repair may keep (hold_keeps_port_buffers)
proc port_buffers {} {
    set block [ord::get_db_block]
    set cells {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

# Timing and cell figures of a stage, in build/LEVEL/reports/STAGE_summary.rpt
# Setup at the slow corner and hold at both, with scan_en at 0 as in sign-off's functional
# mode; then with scan_en free, which adds the shift paths and the scan_en tree.
proc write_summary {stage} {
    global build_dir level
    set reports $build_dir/reports
    set block [ord::get_db_block]

    set_case_analysis 0 [get_ports scan_en]
    report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/${stage}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded \
        > $reports/${stage}_hold_paths.rpt
    set figures [list \
        setup_wns_ps [worst_slack -max -corner slow] \
        setup_tns_ps [total_negative_slack -max -corner slow] \
        hold_wns_fast_ps [worst_slack -min -corner fast] \
        hold_tns_fast_ps [total_negative_slack -min -corner fast] \
        hold_wns_slow_ps [worst_slack -min -corner slow]]
    unset_case_analysis [get_ports scan_en]
    report_checks -path_delay max -through [get_ports scan_en] -corner slow \
        > $reports/${stage}_scan_en_paths.rpt
    lappend figures \
        setup_wns_scan_free_ps [worst_slack -max -corner slow] \
        hold_wns_scan_free_fast_ps [worst_slack -min -corner fast] \
        hold_tns_scan_free_fast_ps [total_negative_slack -min -corner fast]

    # Cells; the layout tool names each hold buffer hold followed by a number
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set cells 0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    lappend figures standard_cells $cells cell_area_um2 $cell_area hold_buffers $hold_count \
        hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}]

    set summary [open $reports/${stage}_summary.rpt w]
    puts $summary "level $level"
    foreach {name value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.1f $value]
        }
        puts $summary "$name $value"
        puts "$stage: $name $value"
    }
    close $summary
    report_design_area >> $reports/${stage}_summary.rpt
}

# Table of the port budgets of every level and of each level's clock latency at SS and FF
# tclsh budgets.tcl SLOW_REPORT FAST_REPORT OUT: the reports are flat timing's, func mode.
lassign $argv slow_report fast_report out_file
source [file join [file dirname [info script]] constraints_reader.tcl]

# Budgets: the largest delay of each port set, from the level's functional constraints
proc budgets {level} {
    set commands [constraints_reader::read constraints/${level}_func.sdc {}]
    set period ""
    set uncertainty ""
    set rows {}
    foreach command $commands {
        switch [lindex $command 0] {
            create_clock {
                set period [lindex $command [expr {[lsearch -exact $command -period] + 1}]]
            }
            set_clock_uncertainty {
                if {[lsearch -exact $command -setup] >= 0} {
                    set uncertainty [lindex $command end-1]
                }
            }
            set_input_delay - set_output_delay {
                if {[lsearch -exact $command -max] < 0} {
                    continue
                }
                set direction [expr {[lindex $command 0] eq "set_input_delay" ? "in" : "out"}]
                set ports [lindex $command end]
                if {![regexp {^\[(?:get_ports (.+)|all_inputs.*|all_outputs.*)\]$} $ports -> names]} {
                    error "budgets: $level: no port set in $ports"
                }
                if {$names eq ""} {
                    set names [expr {$direction eq "in" ? "every input" : "every output"}]
                }
                set delay [lindex $command [expr {[lsearch -exact $command -max] + 1}]]
                lappend rows [list [join [join $names] ", "] $direction $delay]
            }
        }
    }
    if {![string is double -strict $period] || ![string is double -strict $uncertainty] || [llength $rows] == 0} {
        error "budgets: $level: no clock, setup uncertainty or port budget in its constraints"
    }
    return [list $period $uncertainty $rows]
}

# Clock arrival at every register clock pin, by level and kind, from a flat timing report
proc latencies {report} {
    if {![file exists $report]} {
        error "budgets: no report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp -line {^flat timing, func mode at \S+: (PASS|FAIL)$} $text -> verdict]} {
        error "budgets: $report is incomplete: it has no verdict"
    }
    set found [dict create]
    foreach line [split $text \n] {
        if {[regexp {^insertion (\S+) (flops|srams): (\d+) pins, min (\S+) mean (\S+) max (\S+) ps$} $line -> level kind pins low mean high]} {
            foreach value [list $low $mean $high] {
                if {![string is double -strict $value]} {
                    error "budgets: $report: no number in: $line"
                }
            }
            dict set found "$level $kind" [list $pins $low $mean $high]
        } elseif {[string match insertion* $line] && ![string match "insertion top flops on tap*" $line] \
                && ![string match "insertion delay:*" $line]} {
            error "budgets: $report: unread line: $line"
        }
    }
    foreach key {{top flops} {u_group0 flops} {u_group0 srams} {u_group1 flops} {u_group1 srams}
            {u_group2 flops} {u_group2 srams} {u_group3 flops} {u_group3 srams} {u_middle flops}} {
        if {![dict exists $found $key]} {
            error "budgets: $report has no latency of the $key"
        }
    }
    return [list $verdict $found]
}

set lines {}
lappend lines "Hand-off budgets and clock latency" "==================================" ""
lappend lines "Written by flow/handoff/budgets.tcl from the levels' functional constraints and from flat"
lappend lines "timing of this build ([file tail $slow_report], [file tail $fast_report])." ""

lappend lines "Port budgets" "------------" ""
lappend lines "A budget is the time outside a level after the reference edge. The level keeps the period"
lappend lines "less the budget and the setup uncertainty." ""
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Level" "     - Ports" "     - Direction" "     - Budget (ps)" "     - Level keeps (ps)"
foreach level {xbar port_group middle_stage} {
    lassign [budgets $level] period uncertainty rows
    foreach row $rows {
        lassign $row ports direction delay
        lappend lines "   * - ``$level``" "     - $ports" "     - $direction" \
            "     - [format %g $delay]" "     - [format %g [expr {$period - $uncertainty - $delay}]]"
    }
}
lappend lines ""

lappend lines "Clock latency" "-------------" ""
lappend lines "From the clock pin at the slice's corner to every flop and SRAM clock pin of each level, as"
lappend lines "flat timing measured it (latest arrival, ps)." ""
lassign [latencies $slow_report] slow_verdict slow
lassign [latencies $fast_report] fast_verdict fast
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Level" "     - Sinks" "     - Pins" "     - SS min / mean / max" "     - FF min / mean / max"
foreach key [lsort [dict keys $slow]] {
    if {![dict exists $fast $key]} {
        error "budgets: $fast_report has no latency of the $key"
    }
    lassign $key level kind
    lassign [dict get $slow $key] pins slow_min slow_mean slow_max
    lassign [dict get $fast $key] - fast_min fast_mean fast_max
    lappend lines "   * - ``$level``" "     - $kind" "     - $pins" \
        "     - $slow_min / $slow_mean / $slow_max" "     - $fast_min / $fast_mean / $fast_max"
}
lappend lines "" "Flat timing's verdict: $slow_verdict at SS, $fast_verdict at FF."

set output [open $out_file w]
puts $output [join $lines \n]
close $output

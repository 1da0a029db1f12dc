# Threshold recovery on a routed level
# Cells with setup slack to spare at SS take the slower threshold twin of their footprint, so no
# wire changes. Run alone, the stage reads the platform itself; a level's stage script that has
# read it already sources this file as it stands.

# In a stage of its own the script reads the database and its extraction. A stage that has them
# loaded already (the top's ECO stage) sets recover_in_session and names recover_to itself.
if {![info exists recover_in_session]} {
    if {![info exists nldm_dir]} {
        source [file join [file dirname [info script]] platform.tcl]
    }
    set recover_from [expr {[info exists ::env(RECOVER_FROM)] ? $::env(RECOVER_FROM) : "4_route"}]
    set recover_to [expr {[info exists ::env(RECOVER_TO)] ? $::env(RECOVER_TO) : "4_recover"}]

    read_db $build_dir/$recover_from.odb
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    load_timing
    set_propagated_clock [all_clocks]
    source [file join [file dirname [info script]] stage.tcl]
    set reports $build_dir/reports
    file mkdir $reports

    # Tool-only settings for this stage, when the layout tool has any
    set hook [file join $::env(PNR_HOOK_DIR) recover.tcl]
    if {[file exists $hook]} {
        source $hook
    }

    # Extracted wires
    # ASAP7 has one set of extraction rules, so both corners read the same file.
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$recover_from.spef
    }
}
set start_time [clock seconds]

# Slack bound
# A later metal-only fix on a spare cell up to 25 um away costs tens of ps and can neither resize
# nor change a threshold, so every path through a swapped cell keeps the specification's 50 ps
# at SS. Swaps keep a guard above that: on release 1.1's middle stage, sign-off's timer read
# endpoints up to 4.0 ps worse than the layout tool does on the same database and parasitics.
set slack_bound 50.0
set guard [expr {[info exists ::env(RECOVER_GUARD)] ? $::env(RECOVER_GUARD) : 5.0}]
set swap_floor [expr {$slack_bound + $guard}]

# Worst setup and hold slack through all pins of a cell
proc worst_through {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $setup} {
            set setup $slack
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $hold} {
            set hold $slack
        }
    }
    return [list $setup $hold]
}

# Slack of a cell before any swap
proc start_slack {inst} {
    global start_slacks
    if {![dict exists $start_slacks $inst]} {
        dict set start_slacks $inst [worst_through $inst]
    }
    return [dict get $start_slacks $inst]
}
set start_slacks [dict create]

# Clock load of a register
# A register on the slower threshold loads its clock net 0.014 fF less, and the other sinks of
# that net then see their clock about 0.007 ps earlier (middle stage, release 1.1). A sink whose
# paths were already under the floor may lose up to 0.5 ps so, which a whole net of 64 swapped
# registers takes. Every other path keeps the floor.
set clock_load_tolerance 0.5

# Faults of a swapped cell and of the other sinks on its clock net against a setup floor
# Hold keeps 0 ps, or its start where that was less.
proc swap_faults {inst sinks floor} {
    global slack_bound clock_load_tolerance
    set faults {}
    lassign [worst_through $inst] setup hold
    lassign [start_slack $inst] - start_hold
    if {$setup < $floor} {
        lappend faults "[$inst getName] leaves a path through it at [format %.1f $setup] ps of setup"
    }
    if {$hold < min(0.0, $start_hold)} {
        lappend faults "[$inst getName] leaves a path through it at [format %.1f $hold] ps of hold"
    }
    foreach sink $sinks {
        lassign [worst_through $sink] setup hold
        lassign [start_slack $sink] start_setup start_hold
        if {$setup < min($floor, $start_setup - $clock_load_tolerance) ||
                ($start_setup >= $slack_bound && $setup < $slack_bound)} {
            lappend faults "[$sink getName], on the clock net of [$inst getName], falls from\
                [format %.1f $start_setup] to [format %.1f $setup] ps of setup"
        }
        if {$hold < min(0.0, $start_hold - $clock_load_tolerance)} {
            lappend faults "[$sink getName], on the clock net of [$inst getName], falls from\
                [format %.1f $start_hold] to [format %.1f $hold] ps of hold"
        }
    }
    return $faults
}

# Setup ends under the bound at SS, and hold ends under 0 ps at a corner
proc ends_under {delay corner bound} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $bound] {
        lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    return [lsort -unique $ends]
}

# Functional timing as routed
set_case_analysis 0 [get_ports scan_en]
set before [dict create \
    setup_wns_slow [worst_slack -max -corner slow] \
    hold_wns_fast [worst_slack -min -corner fast] \
    hold_wns_slow [worst_slack -min -corner slow] \
    near_ends [ends_under max slow $slack_bound] \
    hold_ends_fast [ends_under min fast 0] \
    hold_ends_slow [ends_under min slow 0]]
unset_case_analysis [get_ports scan_en]
dict set before hold_ends_shift [ends_under min fast 0]
set_case_analysis 0 [get_ports scan_en]
puts "recover: before, setup WNS [format %.1f [dict get $before setup_wns_slow]] ps at SS,\
    hold WNS [format %.1f [dict get $before hold_wns_fast]] ps at FF, [llength [dict get $before near_ends]]\
    setup ends under $slack_bound ps"

# Candidates
# The clock network (buffers, clock gates, the SRAMs' clock buffers), hold cells, the scan_en
# tree, dont_touch cells and the spare groups keep their cells. The spare groups' LVT cells
# are there for the paths that set closure.
set scan_tree [dict create]
foreach inst [scan_enable_tree] {
    dict set scan_tree [$inst getName] 1
}
set slower_twins {SL {R L} L {R}}
set skipped [dict create]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} [$master getName] - base vt] ||
            [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {[string match spare_* $name]} {
        dict incr skipped spare
        continue
    }
    if {[$inst isDoNotTouch]} {
        dict incr skipped dont_touch
        continue
    }
    if {[regexp {^(HB|ICG)} $base]} {
        dict incr skipped [string range $base 0 1]
        continue
    }
    if {[dict exists $scan_tree $name]} {
        dict incr skipped scan_en_tree
        continue
    }
    set twins {}
    foreach slower [dict get $slower_twins $vt] {
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
        if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]} {
            lappend twins $twin
        }
    }
    if {[llength $twins] == 0} {
        dict incr skipped no_twin
        continue
    }

    # A register's clock pin loads its clock net, so the net's other sinks are checked too
    set sinks {}
    set on_clock 0
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {![sta::is_clock $pin]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set on_clock 1
            break
        }
        foreach sink [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$sink isInputSignal] && [$sink getInst] ne $inst} {
                lappend sinks [$sink getInst]
                start_slack [$sink getInst]
            }
        }
    }
    if {$on_clock} {
        dict incr skipped clock_network
        continue
    }
    lappend candidates [list $inst $twins [lsort -unique $sinks] [lindex [start_slack $inst] 0]]
}
puts "recover: [llength $candidates] candidate cells; kept as they are: $skipped"

# Swaps, from the largest slack down
# Each cell takes its slowest twin that keeps the floor, or stays as it is.
set swapped {}
set kinds [dict create]
set registers 0
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate inst twins sinks slack
    if {$slack < $swap_floor} {
        break
    }
    set master [$inst getMaster]
    foreach twin $twins {
        if {![$inst swapMaster $twin]} {
            error "recover: [$inst getName] can't take [$twin getName]"
        }
        if {[llength [swap_faults $inst $sinks $swap_floor]] == 0} {
            lappend swapped [list $inst [$master getName] $sinks]
            regexp {_(SL|L|R)$} [$master getName] - from
            regexp {_(SL|L|R)$} [$twin getName] - to
            dict incr kinds "$from to $to"
            if {[$master isSequential]} {
                incr registers
            }
            break
        }
        $inst swapMaster $master
    }
}
set kinds [join [lmap {kind count} $kinds {string cat $count " " $kind}] ", "]
puts "recover: [llength $swapped] cells swapped ($kinds), $registers of them registers"

# Check of the swaps
# Every swapped cell keeps the bound itself, without the guard, no setup end falls under it,
# no hold end falls under 0 ps at either corner nor with scan_en free, and slew and load stay
# within their limits.
proc recover_faults {swapped before} {
    global slack_bound
    set faults {}
    set worst 1e30
    foreach entry $swapped {
        lassign $entry inst from sinks
        set worst [expr {min($worst, [lindex [worst_through $inst] 0])}]
        lappend faults {*}[swap_faults $inst $sinks $slack_bound]
    }
    foreach {key delay corner bound} [list near_ends max slow $slack_bound hold_ends_fast min fast 0 \
            hold_ends_slow min slow 0] {
        foreach end [ends_under $delay $corner $bound] {
            if {[lsearch -sorted -exact [dict get $before $key] $end] < 0} {
                lappend faults "$end newly under $bound ps ($delay delay at $corner)"
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    foreach end [ends_under min fast 0] {
        if {[lsearch -sorted -exact [dict get $before hold_ends_shift] $end] < 0} {
            lappend faults "$end newly under 0 ps (min delay at fast, scan_en free)"
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    if {[sta::max_slew_check_slack_limit] < 0 || [sta::max_capacitance_check_slack_limit] < 0} {
        lappend faults "a slew or load limit is missed"
    }
    return [list $worst $faults]
}

proc stop_on {faults} {
    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 19] {
            puts "recover: $fault"
        }
        error "recover stopped: [llength $faults] checks of the swaps failed"
    }
}

lassign [recover_faults $swapped $before] worst_swapped faults
stop_on $faults

# Swap list
set listing [open $reports/recover_cells.rpt w]
foreach entry $swapped {
    lassign $entry inst from
    puts $listing "[$inst getName] $from [[$inst getMaster] getName] [format %.1f [lindex [worst_through $inst] 0]]"
}
close $listing
unset_case_analysis [get_ports scan_en]

# Fill again
# Each threshold has its own implant, and a gap beside a cell takes a filler of that cell's kind.
remove_fillers
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build_dir/$recover_to.odb
write_def $build_dir/$recover_to.def

# The same checks on the output's own extraction
extract_routed $build_dir/$recover_to.def [list $build_dir/$recover_to.spef]
set_case_analysis 0 [get_ports scan_en]
lassign [recover_faults $swapped $before] worst_swapped faults
if {[llength $faults] > 0} {
    foreach extension {odb def spef} {
        file delete $build_dir/$recover_to.$extension
    }
}
stop_on $faults
set after [dict create \
    setup_wns_slow [worst_slack -max -corner slow] \
    hold_wns_fast [worst_slack -min -corner fast] \
    hold_wns_slow [worst_slack -min -corner slow] \
    near_ends [ends_under max slow $slack_bound]]
unset_case_analysis [get_ports scan_en]
write_summary recover

set line "recover: [llength $swapped] cells swapped ($kinds; $registers registers), worst slack through a\
    swapped cell [format %.1f $worst_swapped] ps; setup WNS at SS"
foreach {key label} {setup_wns_slow {} hold_wns_fast {, hold WNS at FF} hold_wns_slow {, at SS}} {
    append line "$label [format %.1f [dict get $before $key]] to [format %.1f [dict get $after $key]] ps"
}
append line "; setup ends under $slack_bound ps [llength [dict get $before near_ends]] to\
    [llength [dict get $after near_ends]]; [expr {[clock seconds] - $start_time}] s"
puts $line
set summary [open $reports/recover_summary.rpt a]
puts $summary $line
close $summary

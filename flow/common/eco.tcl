# ECO stage shared by the partitions: the last setup and hold misses on the routed database
# It starts from the routed database and its extraction, never from its own output, so a rerun
# gives the same result. Only new and changed cells move, and only their nets are routed again.

read_db $build_dir/4_recover.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] stage.tcl]
set reports $build_dir/reports

# Tool-only settings for this stage, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) eco.tcl]
if {[file exists $hook]} {
    source $hook
}

# Extracted wires
# ASAP7 has one set of extraction rules, so both corners read the same file.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/4_recover.spef
}

# Hold cells on setup misses (lighten_delay_cells), and the steps that place and route changed
# cells again
source [file join [file dirname [info script]] eco_procs.tcl]

# Timing as routed
set_case_analysis 0 [get_ports scan_en]
set before [list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
unset_case_analysis [get_ports scan_en]
puts "eco: before, setup [format %.1f [lindex $before 0]] ps (TNS [format %.1f [lindex $before 1]]),\
    hold [format %.1f [lindex $before 2]] ps (TNS [format %.1f [lindex $before 3]])"

# Cells as routed, by name and master
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Setup repair
# No cell moves but the changed ones, and the scan_en tree held, as in the routing stage.
set scan_tree [scan_enable_tree]
foreach inst $scan_tree {
    $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
foreach inst $scan_tree {
    $inst setDoNotTouch 0
}
unset_case_analysis [get_ports scan_en]

# Hold repair with scan_en free, keeping the setup margin in hand
# Only ends under the margin are repaired: on the port group, aiming every end further on took
# 409 hold cells for the one end that missed, where 31 served.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
set held_buffers [expr {$hold_keeps_port_buffers ? [port_buffers] : {}}]
foreach inst $held_buffers {
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_cell_moves -hold_missed_only

# Hold ends that repair leaves
# repair_timing can leave a few ends short (RSZ-0064); each gets a delay cell of its own in front
# of its pin, where it delays no other end.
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
puts "eco: $stubborn hold ends given a delay cell of their own"
foreach inst $held_buffers {
    $inst setDoNotTouch 0
}
set_dont_use $hold_cells


# New and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set added 0
foreach inst $changed {
    if {![dict exists $start_masters [$inst getName]]} {
        incr added
    }
}
puts "eco: [llength $changed] cells changed, $added of them new"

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
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# Fill, as in the routing stage
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The finish stage's files, written anew
write_db $build_dir/5_eco.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extract_routed $build_dir/final.def [lmap corner {slow typical fast} {file join $build_dir final_$corner.spef}]

set lightened [lighten_delay_cells $eco_setup_margin $eco_hold_margin]
if {[llength $lightened] > 0} {
    reroute_lightened $lightened M6 $reports/eco_drc.rpt
    check_antennas -report_file $reports/eco_antennas.rpt
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
    write_db $build_dir/5_eco.odb
    write_db $build_dir/final.odb
    write_def $build_dir/final.def
    write_verilog $build_dir/final.v
    extract_routed $build_dir/final.def [lmap corner {slow typical fast} {file join $build_dir final_$corner.spef}]
}

# Reports on the written parasitics, as the timing before the repair
write_summary eco
set summary [open $reports/eco_summary.rpt a]
puts $summary "before: setup_wns_ps [format %.1f [lindex $before 0]] setup_tns_ps [format %.1f [lindex $before 1]]\
    hold_wns_fast_ps [format %.1f [lindex $before 2]] hold_tns_fast_ps [format %.1f [lindex $before 3]]"
puts $summary "cells_changed [llength $changed] cells_added $added stubborn_hold_ends $stubborn\
    nets_rerouted [dict size $touched]"
close $summary

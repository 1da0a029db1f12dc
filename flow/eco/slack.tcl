# Setup slack, slew and slew limit of every signal net's driver in the released layout, in the
# functional mode at SS: START_DIR=... SLACK_FILE=...
set start_dir $::env(START_DIR)
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] views.tcl]

read_db $start_dir/5_eco.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/final_$corner.spef
}
set_case_analysis 0 [get_ports scan_en]

set slew_limit [sta::max_slew_check_limit]
set out [open $::env(SLACK_FILE) w]
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    # Outputs with no net, such as the spare cells', give no slack
    if {![catch {list [get_full_name [get_nets -of_objects $pin]] [get_property $pin slack_max] \
            [get_property $pin slew_max] $slew_limit} figures]} {
        puts $out [join $figures " "]
    }
}
close $out

# Hand-off constraints of the slice for one mode and corner, self-contained
# tclsh sdc.tcl MODE CORNER FIGURES OUT: FIGURES holds the flat timing's clock arrivals.
lassign $argv mode corner figures_file out_file
source [file join [file dirname [info script]] constraints_reader.tcl]

set settings {}
if {$mode eq "func"} {
    set settings {SCAN_ENABLE 0}
}
set source_file constraints/xbar_$mode.sdc
set commands [constraints_reader::read $source_file $settings]
if {$constraints_reader::references == 0} {
    error "sdc: $source_file counts no budget from the mean clock arrival"
}

# Arrivals at the reference register
set channel [open $figures_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^clock (\S+) (\S+)$} $line -> name value]} {
        set clock($name) $value
    }
}
close $channel
foreach name {mean_arrival reference_late reference_early reference_pin} {
    if {![info exists clock($name)]} {
        error "sdc: $figures_file has no clock $name"
    }
}
foreach name {mean_arrival reference_late reference_early} {
    if {![string is double -strict $clock($name)]} {
        error "sdc: clock $name in $figures_file is no number"
    }
}

set corner_name [dict get {slow SS typical TT fast FF} $corner]
set virtual $constraints_reader::virtual_clock
set output [open $out_file w]
puts $output "# Constraints of the xbar slice, $mode mode at $corner_name, written by flow/handoff/sdc.tcl from $source_file"
set clock_done 0
set derate_done 0
foreach command $commands {
    set name [lindex $command 0]
    if {!$clock_done && [lsearch -exact $command $virtual] >= 0} {
        set period ""
        set uncertainties {}
        foreach other $commands {
            if {[lindex $other 0] eq "create_clock"} {
                set period [lindex $other [expr {[lsearch -exact $other -period] + 1}]]
            }
            if {[lindex $other 0] eq "set_clock_uncertainty"} {
                lappend uncertainties [lrange $other 1 end-1]
            }
        }
        puts $output ""
        puts $output "# Neighbours' clock"
        puts $output "# The port budgets count from the slice's mean register clock arrival. The neighbours'"
        puts $output "# registers are the virtual clock $virtual, whose latency is that arrival as the"
        puts $output [format "# slice's flat timing measured it at %s: %.1f ps midway between early and late." $corner_name $clock(mean_arrival)]
        puts $output "# As in the slice's own constraints, it is taken at the register nearest that mean, late"
        puts $output "# for setup and early for hold: $clock(reference_pin)"
        puts $output "# We give the numbers on a virtual clock rather than adding them to the budgets, so that the"
        puts $output "# budgets read as the interfaces define them. Use the file of the corner being timed."
        puts $output [format "create_clock -name %s -period %s" $virtual $period]
        puts $output [format "set_clock_latency -max %.1f \[get_clocks %s\]" $clock(reference_late) $virtual]
        puts $output [format "set_clock_latency -min %.1f \[get_clocks %s\]" $clock(reference_early) $virtual]
        foreach uncertainty $uncertainties {
            puts $output "set_clock_uncertainty $uncertainty \[get_clocks $virtual\]"
        }
        puts $output ""
        puts $output "# Ports"
        set clock_done 1
    }
    if {$name eq "set_timing_derate" && !$derate_done} {
        set derate_done 1
        puts $output "# The slice's timing models hold this derate in their setup and hold checks but not in"
        puts $output "# their delay arcs, so a design that times the slice from them keeps it on the slice's"
        puts $output "# cell delays and sets no check derate."
    }
    puts $output [constraints_reader::text $command]
    if {$name eq "create_clock"} {
        puts $output "set_propagated_clock \[get_clocks [lindex $command [expr {[lsearch -exact $command -name] + 1}]]\]"
    }
}
close $output

# Figures of the slice's ports from flat timing: every level's final netlist and parasitics under
# the slice's own constraints. CORNER=slow|fast MODE=func|shift NETLISTS=... SPEFS=... FIGURES=FILE
set corner $::env(CORNER)
set mode $::env(MODE)
source [file join [file dirname [info script]] ports.tcl]

# Cells of the corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib

# Netlists and parasitics
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design xbar
proc read_parasitics {} {
    foreach entry $::env(SPEFS) {
        set parts [split $entry =]
        if {[llength $parts] == 1} {
            read_spef [lindex $parts 0]
        } else {
            read_spef -path [lindex $parts 0] [lindex $parts 1]
        }
    }
}
read_parasitics

# Constraints of the slice, then the parasitics again
# The outputs' loads are timed wrongly until the parasitics follow the constraints.
set ::clock_tree_built 1
if {$mode eq "func"} {
    set ::SCAN_ENABLE 0
}
read_sdc constraints/xbar_$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation - partial] || $partial > 0} {
    error "flat figures: parasitics missing in part"
}

# No clock reconvergence credit
# The constraints count the port budgets from a register's clock pin, and a path from a register
# that shares part of its tree gets credit for it (18 ps at an output at SS). A block model can
# carry no such credit, so the figures are taken without it.
set ::sta_crpr_enabled 0

set figures [open $::env(FIGURES) w]
puts $figures "# flat timing, $mode mode at $corner"

# Clock arrival at the registers: the mean that the port budgets count from, and the arrivals of
# the register that the constraints take as the reference (the one nearest the mean)
set mean [mean_clock_arrival clk]
set reference [lindex [at_mean_arrival clk] end]
puts $figures [format "clock mean_arrival %.3f" $mean]
puts $figures [format "clock reference_late %.3f" [get_property $reference arrival_max_rise]]
puts $figures [format "clock reference_early %.3f" [get_property $reference arrival_min_rise]]
puts $figures "clock reference_pin [get_full_name $reference]"

# Register clock pins: the mean of their early and of their late arrivals, which the model's
# clock tree paths stand for, and the earliest and latest of them. Clock gates are no sinks.
set early {}
set late {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
}
puts $figures [format "clock tree_early %.2f" [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
puts $figures [format "clock tree_late %.2f" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
puts $figures [format "clock earliest %.2f" [tcl::mathfunc::min {*}$early]]
puts $figures [format "clock latest %.2f" [tcl::mathfunc::max {*}$late]]

port_figures $figures
close $figures

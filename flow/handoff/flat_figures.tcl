# Figures of the slice's ports from flat timing: every level's final netlist and parasitics under
# the slice's own constraints. CORNER=slow|typical|fast MODE=func|shift NETLISTS=... SPEFS=... FIGURES=FILE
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
source tests/flat_timing/sram_derate.tcl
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

# Register clock pins, flops and SRAMs; clock gates are no sinks
# The model's clock tree paths stand for the middle of the range of the early arrivals and of
# the late ones. On this slice that is 9 to 10 ps above their means at SS, so the read-back
# compares against the middle, and the means are given beside.
set early {}
set late {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
}
foreach side {early late} {
    set times [set $side]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $figures [format "clock tree_%s %.2f" $side [expr {($low + $high) / 2}]]
    puts $figures [format "clock %s_min %.2f" $side $low]
    puts $figures [format "clock %s_mean %.2f" $side [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    puts $figures [format "clock %s_max %.2f" $side $high]
}

port_figures $figures
every_port_slack $figures
close $figures

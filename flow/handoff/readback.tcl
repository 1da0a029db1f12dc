# The slice's views read back as an integrator reads them: its LEF and the Liberty of one corner
# under a wrapper that instantiates it once, timed against the hand-off constraints of one mode.
# CORNER=slow|fast MODE=func|shift LEF=... LIBERTY=... WRAPPER=... SDC=... FIGURES=FILE
set corner $::env(CORNER)
source [file join [file dirname [info script]] ports.tcl]

# Technology, the slice and the port drivers' cells
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS typical TT fast FF} $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
foreach vt {R L SL} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
}
read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design xbar_wrapper

set slice [get_cells u_xbar]
if {[get_property $slice ref_name] ne "xbar"} {
    error "readback: u_xbar is no instance of the slice"
}
set lib_cell [get_lib_cells -quiet */xbar]
if {[llength $lib_cell] != 1} {
    error "readback: the Liberty has no cell xbar"
}

read_sdc $::env(SDC)

set figures [open $::env(FIGURES) w]
puts $figures "# read-back of the views, $::env(MODE) mode at $corner"

# Clock latency that the model carries at its clock pin
with_output_to_variable latency {report_clock_latency -clock clk -include_internal_latency -digits 3}
if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $latency -> early late]} {
    error "readback: no clock latency in the report:\n$latency"
}
puts $figures [format "clock tree_early %.2f" $early]
puts $figures [format "clock tree_late %.2f" $late]

port_figures $figures
every_port_slack $figures
close $figures
puts $latency
report_checks -from [get_ports ing_valid[0]] -format full_clock_expanded
report_checks -to [get_ports qm_wr_valid[0]] -format full_clock_expanded
report_checks -to [get_ports qm_wr_valid[0]] -path_delay min -format full_clock_expanded

# Timing model of the slice at one corner, from every level's final netlist and parasitics
# CORNER=slow|typical|fast NETLISTS=... SPEFS="TOP.spef INSTANCE=PARTITION.spef ..." LIBERTY=FILE
# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
set corner $::env(CORNER)
set script_dir [file dirname [info script]]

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

# Netlists of every level, linked flat
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design xbar

# Constraints, then the parasitics of the top and of each partition instance
read_sdc $script_dir/model.sdc
set_propagated_clock [all_clocks]
foreach entry $::env(SPEFS) {
    set parts [split $entry =]
    if {[llength $parts] == 1} {
        read_spef [lindex $parts 0]
    } else {
        read_spef -path [lindex $parts 0] [lindex $parts 1]
    }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation - partial] || $partial > 0} {
    error "liberty: parasitics missing in part"
}

write_timing_model -library_name xbar_$corner -cell_name xbar $::env(LIBERTY)

# Supply pins
# The flat netlist has no supply nets, so the model comes without the VDD and VSS that the LEF
# gives. They are added as the partitions' views carry them, at the corner's voltage.
set channel [open $::env(LIBERTY)]
set text [read $channel]
close $channel
if {![regexp {\n(\s*)nom_voltage : ([\d.]+);\n} $text -> indent voltage]} {
    error "liberty: the model has no nominal voltage"
}
set supplies "${indent}voltage_map(\"VDD\", $voltage);\n${indent}voltage_map(\"VSS\", 0.00);\n"
if {[regsub {(\n\s*nom_voltage : [\d.]+;\n)} $text "\\1$supplies" text] != 1} {
    error "liberty: no place for the voltage map"
}
set pg_pins {
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }}
if {[regsub {(\n\s*timing_model_type : extracted;)} $text "\\1$pg_pins" text] != 1} {
    error "liberty: no place for the supply pins"
}
set channel [open $::env(LIBERTY) w]
puts -nonewline $channel $text
close $channel
puts "liberty: xbar at $corner written to $::env(LIBERTY)"

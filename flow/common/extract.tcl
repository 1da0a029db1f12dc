# Parasitics of a routed DEF: EXTRACT_DEF=... EXTRACT_SPEF=... EXTRACT_LEFS="..."
set platform_dir $::env(FLOW_HOME)/platforms/asap7

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Resistance of the cuts
# The technology LEF gives the cut layers none, so the extractor would count no via at all.
# They take the kit's wire values, which setRC.tcl gives in kilo-ohms a cut.
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set cuts [regexp -all -inline {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $rc_text]
if {[llength $cuts] == 0} {
    error "extract: no cut resistance in $platform_dir/setRC.tcl"
}
foreach {- layer kilo_ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength $cuts] cut layers, [file tail $::env(EXTRACT_DEF)] to [file tail $::env(EXTRACT_SPEF)]"

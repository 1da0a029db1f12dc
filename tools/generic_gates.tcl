# Generic gates of one level's RTL: gatesyn generic_gates.tcl LEVEL OUT_FILE THREADS FILES...
# The design is read and blasted to one-bit gates, then written before any gate-level
# optimization or cell mapping. Instantiated clock gates stay library cells.
lassign $argv level out_file threads
set sources [lrange $argv 3 end]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# Slow corner libraries, as in synthesis
set libraries {}
foreach vt {L R SL} {
    foreach family {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                    OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                    SEQ_${vt}VT_SS_nldm_220123.lib} {
        lappend libraries $nldm/asap7sc7p5t_[subst $family]
    }
}
lappend libraries $nldm/fakeram_256x128.lib
read_liberty {*}$libraries

# Partitions are black boxes at the top
if {$level eq "xbar"} {
    read_rtl -top $level -blackbox port_group -blackbox middle_stage {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# Every register stays under its RTL name, so that the proof pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -dump blast=$out_file -stop_after blast

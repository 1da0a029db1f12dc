# Synthesis of one level: gatesyn synth.tcl LEVEL OUT_DIR THREADS SDC FILES...
lassign $argv level out_dir threads sdc
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count $threads

# Slow corner libraries
# LVT first: it sets the units and gives the flops. The SRAM view comes last.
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

# DFFHQx4 has no scan twin, and the platform bars the rest
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef

# Partitions are black boxes at the top
if {$level eq "xbar"} {
    read_rtl -top $level -blackbox port_group -blackbox middle_stage {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# Registers keep their RTL names for the scan swap and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/reports/synth_results.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
report_design_area > $out_dir/reports/synth_area.rpt
report_checks -group_path_count 20 > $out_dir/reports/synth_paths.rpt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.rpt
write_netlist -noattr $out_dir/synth.v

# Shared by the target checks: the run's name, verdicts and the corner's Liberty

set level $::env(LEVEL)
set failures 0

# A figure names its run: the file it was measured on and the file's sha256
proc name_run {path} {
    if {![file exists $path]} {
        puts "FAIL: no $path"
        exit 1
    }
    puts "run: $path sha256 [lindex [exec sha256sum $path] 0]"
}

proc verdict {name figure limit passed} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts "$name: $figure, limit $limit: [expr {$passed ? "PASS" : "FAIL"}]"
}

proc finish {} {
    global failures
    exit [expr {$failures ? 1 : 0}]
}

proc micron {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Cells that the counts leave out: no logic, no threshold choice
proc physical_only {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Liberty of one corner, as the flow reads it, and the partitions' views when the top reads
# them as macros
proc read_corner {corner with_views} {
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {R L SL} {
        read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    read_liberty $nldm/fakeram_256x128.lib
    if {$with_views} {
        foreach partition {port_group middle_stage} {
            read_liberty build/$partition/views/${partition}_$corner.lib
        }
    }
}

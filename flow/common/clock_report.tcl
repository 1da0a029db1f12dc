# Clock arrivals of a stage at one corner: LEVEL=... DB_FILE=... CORNER=slow|fast REPORT=...
# [SPEF_FILE=...]
# One corner a session, as sign-off times them. Insertion delay to the flops and to the SRAM
# clock pins, min, mean and max, and the skew across both.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)

read_db $::env(DB_FILE)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
    read_liberty $nldm_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $nldm_dir/fakeram_256x128.lib

set ::clock_tree_built 1
set ::SCAN_ENABLE 0
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Flops behind the clock gates, through the gated branches' buffers
set gated [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$sink getMaster] getName]]} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                dict set gated [$sink getName] 1
            }
        }
    }
}

# Sinks by kind; clock gates are part of the tree
set arrivals [dict create flops {} srams {} gated {}]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    set kind [expr {[string match fakeram* $master] ? "srams" : "flops"}]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals $kind $arrival
    if {[dict exists $gated [[sta::sta_to_db_inst $cell] getName]]} {
        dict lappend arrivals gated $arrival
    }
}

# Structure: cells of the tree by kind and the depth of every sink, from the clock port
set stages [dict create buffers 0 gates 0 sinks 0]
set depths {}
set front [list [list [[[ord::get_db_block] findBTerm clk] getNet] 0]]
while {[llength $front] > 0} {
    lassign [lindex $front 0] net depth
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            set key buffers
            foreach term [$sink getITerms] {
                if {[$term isOutputSignal]} {
                    set output $term
                }
            }
        } elseif {[string match ICG* $master] && [$iterm getMTerm] eq [[$sink getMaster] findMTerm CLK]} {
            set key gates
            set output [$sink findITerm GCLK]
        } else {
            dict incr stages sinks
            lappend depths $depth
            continue
        }
        dict incr stages $key
        if {[$output getNet] ne "NULL"} {
            lappend front [list [$output getNet] [expr {$depth + 1}]]
        }
    }
}

set report [open $::env(REPORT) w]
puts $report [format "%s tree: %d buffers, %d clock gates, %d sinks, %d to %d cells from the clock port to a sink" \
    $corner [dict get $stages buffers] [dict get $stages gates] [dict get $stages sinks] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
set every {}
foreach kind {flops srams} {
    set times [dict get $arrivals $kind]
    if {[llength $times] == 0} {
        continue
    }
    lappend every {*}$times
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%s %s: %d pins, insertion min %.1f mean %.1f max %.1f ps" $corner $kind \
        [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts $report [format "%s skew: %.1f ps" $corner \
    [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]]

# Gated flops against the flops' mean, which the port budgets count from
set gated_times [dict get $arrivals gated]
if {[llength $gated_times] > 0} {
    set flop_times [dict get $arrivals flops]
    set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set gated_mean [expr {[tcl::mathop::+ {*}$gated_times] / [llength $gated_times]}]
    puts $report [format "%s gated flops: %d pins, insertion min %.1f mean %.1f max %.1f ps, %.1f to %.1f ps from the flops' mean" \
        $corner [llength $gated_times] [tcl::mathfunc::min {*}$gated_times] $gated_mean \
        [tcl::mathfunc::max {*}$gated_times] [expr {[tcl::mathfunc::min {*}$gated_times] - $flop_mean}] \
        [expr {[tcl::mathfunc::max {*}$gated_times] - $flop_mean}]]
}
close $report
puts [exec cat $::env(REPORT)]

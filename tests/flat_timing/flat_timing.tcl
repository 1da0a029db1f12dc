# Flat timing of the slice across both levels, one corner and mode a session:
# CORNER=slow|fast MODE=func|shift REPORT=FILE NETLISTS="TOP.v PARTITION.v ..."
# SPEFS="TOP.spef INSTANCE=PARTITION.spef ..."
# Every level's final netlist, linked at the top, with each level's extracted parasitics and the
# top's constraints. It reports setup and hold, the clock insertion delay to every flop and SRAM
# clock pin of both levels, the skew, and the spread of the clock arrivals at the registers on
# the two sides of each partition boundary. A missing file, a net without parasitics or a limit
# missed fails the run.
set corner $::env(CORNER)
set mode $::env(MODE)
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc verdict {name figure limit passed} {
    global failures summary
    if {!$passed} {
        incr failures
    }
    set line "$name: $figure, limit $limit: [expr {$passed ? "PASS" : "FAIL"}]"
    lappend summary $line
    puts $line
}

# The top's clock tap ahead of a register's clock pin (clk_tap_south and so on), up through the
# leaf tree's buffers; "none" if the pin hangs on no tap
proc clock_tap {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
        if {[regexp {^clk_tap_([a-z]+)} [get_full_name $net] -> place]} {
            return $place
        }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set input [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
        foreach name {A CLK} {
            set named [get_pins -quiet [get_full_name $cell]/$name]
            if {$named ne ""} {
                set input $named
                break
            }
        }
        if {$input eq ""} {
            break
        }
        set net [get_nets -quiet -of_objects $input]
    }
    return none
}

# Inputs
if {$corner ni {slow fast} || $mode ni {func shift}} {
    fail "no corner $corner or mode $mode"
}
set netlists $::env(NETLISTS)
foreach netlist $netlists {
    if {![file exists $netlist]} {
        fail "no netlist $netlist"
    }
}
set top_spef ""
set partition_spefs [dict create]
foreach entry $::env(SPEFS) {
    set parts [split $entry =]
    set spef [lindex $parts end]
    if {![file exists $spef]} {
        fail "no parasitics $spef"
    }
    if {[llength $parts] == 1} {
        set top_spef $spef
    } else {
        dict set partition_spefs [lindex $parts 0] $spef
    }
}
if {$top_spef eq ""} {
    fail "parasitics: none given for the top"
}
set summary [list "flat timing, $mode mode at $corner"]
foreach path [concat $netlists [list $top_spef] [dict values $partition_spefs]] {
    set line "input: $path sha256 [lindex [exec sha256sum $path] 0]"
    lappend summary $line
    puts $line
}

# Cells of the corner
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

# Netlists, linked flat from the top
foreach netlist $netlists {
    read_verilog $netlist
}
link_design xbar

# Only cells without logic may stand without a library cell: taps and fillers
set masters [dict create]
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
        dict set masters [get_property $cell ref_name] 1
    }
}
foreach master [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$master]] == 0 && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        fail "netlists: $master is in no netlist or library"
    }
}

# Partitions: every instance of a netlist's own module needs its parasitics
set partitions {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        continue
    }
    set name [get_full_name $cell]
    if {![dict exists $partition_spefs $name]} {
        fail "parasitics: none given for the partition $name"
    }
    lappend partitions $name
}
foreach name [dict keys $partition_spefs] {
    if {$name ni $partitions} {
        fail "parasitics: $name is no partition of the top"
    }
}

# Parasitics, then the constraints, then the parasitics again
# The constraints' loads on the outputs are timed wrongly until the parasitics are read after
# them; the port budgets, which count from the mean clock arrival, need parasitics before.
proc read_parasitics {} {
    global top_spef partition_spefs
    if {[catch {read_spef $top_spef} message]} {
        fail "parasitics: $top_spef: $message"
    }
    dict for {instance spef} $partition_spefs {
        if {[catch {read_spef -path $instance $spef} message]} {
            fail "parasitics: $spef for $instance: $message"
        }
    }
}
read_parasitics
set ::clock_tree_built 1
if {$mode eq "func"} {
    set ::SCAN_ENABLE 0
}
if {[catch {read_sdc constraints/xbar_$mode.sdc} message]} {
    fail "constraints: constraints/xbar_$mode.sdc: $message"
}
if {[catch {source [file join [file dirname [info script]] sram_derate.tcl]} message]} {
    fail $message
}
set_propagated_clock [all_clocks]
read_parasitics

# Every driver with a load annotated
# A file read for the wrong instance matches few of its nets, which keep no parasitics. Drivers
# without a load (unused outputs) have no wire to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    fail "parasitics: the annotation report has no count"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "parasitics: the annotation report names $name, which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
    }
}
set line [format "parasitics: %d drivers without them, %d with loads; %d in part" $unannotated [llength $missing] $partial]
lappend summary $line
puts $line
if {[llength $missing] > 0 || $partial > 0} {
    fail "parasitics: [llength $missing] drivers with loads and $partial in part without parasitics, such as [lrange $missing 0 4]"
}

# Setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
        fail "timing: no slack figure ($value)"
    }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [file rootname $::env(REPORT)]_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > [file rootname $::env(REPORT)]_hold.rpt
verdict "setup" [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns] "0 ps" [expr {$setup_wns >= 0}]
verdict "hold" [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns] "0 ps" [expr {$hold_wns >= 0}]

# Clock: in the functional mode, where every clock gate passes the edge
if {$mode eq "func"} {
    # Sinks: every flop and SRAM clock pin, by level
    set arrivals [dict create]
    set arrival_of [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set name [get_full_name $pin]
        set level top
        foreach partition $partitions {
            if {[string first $partition/ $name] == 0} {
                set level $partition
            }
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "clock: no arrival at $name"
        }
        dict lappend arrivals "$level [expr {[string match fakeram* $master] ? "srams" : "flops"}]" $arrival
        dict set arrival_of [get_full_name $cell] $arrival
    }
    if {[dict size $arrival_of] == 0} {
        fail "clock: no register"
    }
    set every {}
    foreach key [lsort [dict keys $arrivals]] {
        set times [dict get $arrivals $key]
        lappend every {*}$times
        set line [format "insertion %s: %d pins, min %.1f mean %.1f max %.1f ps" $key [llength $times] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$times]]
        lappend summary $line
        puts $line
    }
    # The top's flops by the tap whose leaf tree clocks them, for the tree stage's aims
    set tap_arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $arrival_of $cell] || [string first / $name] != [string last / $name]} {
            continue
        }
        dict lappend tap_arrivals [clock_tap $pin] [dict get $arrival_of $cell]
    }
    foreach tap [lsort [dict keys $tap_arrivals]] {
        set times [dict get $tap_arrivals $tap]
        set line [format "insertion top flops on tap %s: %d pins, min %.1f mean %.1f max %.1f ps" $tap [llength $times] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$times]]
        lappend summary $line
        puts $line
    }
    set latest [tcl::mathfunc::max {*}$every]
    set earliest [tcl::mathfunc::min {*}$every]
    verdict "insertion delay" [format "%.1f ps at most, over %d flop and SRAM pins" $latest [llength $every]] \
        "600 ps" [expr {$latest <= 600.0}]
    verdict "skew" [format "%.1f ps" [expr {$latest - $earliest}]] "100 ps" [expr {$latest - $earliest <= 100.0}]

    # Registers on the two sides of each boundary
    # Every partition port is registered inside, so each path through a partition's data pins
    # runs from a register on one side to one on the other; we take the worst path to each
    # endpoint and compare the clock arrivals of its two registers. The ranges of both sides
    # are given beside. clk and scan_en are no data ports.
    foreach partition $partitions {
        set pins {}
        foreach pin [get_pins $partition/*] {
            if {![regexp {/(clk|scan_en)$} [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
        set worst -1.0
        set worst_pair ""
        set sides [dict create inside {} outside {}]
        foreach path $paths {
            set ends {}
            foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
                set cell [get_full_name [get_cells -quiet -of_objects $point]]
                lappend ends $cell
            }
            lassign $ends start end
            if {![dict exists $arrival_of $start] || ![dict exists $arrival_of $end]} {
                continue
            }
            foreach cell $ends {
                dict lappend sides [expr {[string first $partition/ $cell] == 0 ? "inside" : "outside"}] \
                    [dict get $arrival_of $cell]
            }
            set apart [expr {abs([dict get $arrival_of $start] - [dict get $arrival_of $end])}]
            if {$apart > $worst} {
                set worst $apart
                set worst_pair "$start and $end"
            }
        }
        if {$worst < 0 || [llength [dict get $sides inside]] == 0 || [llength [dict get $sides outside]] == 0} {
            fail "boundary: no path between registers across $partition"
        }
        set line [format "boundary %s: %d paths between registers; inside %.1f to %.1f ps, outside %.1f to %.1f ps; widest apart: %s" \
            $partition [llength [dict get $sides inside]] \
            [tcl::mathfunc::min {*}[dict get $sides inside]] [tcl::mathfunc::max {*}[dict get $sides inside]] \
            [tcl::mathfunc::min {*}[dict get $sides outside]] [tcl::mathfunc::max {*}[dict get $sides outside]] $worst_pair]
        lappend summary $line
        puts $line
        verdict "registers across $partition" [format "%.1f ps apart at most" $worst] "20 ps" [expr {$worst <= 20.0}]
    }
}

set report [open $::env(REPORT) w]
puts $report [join $summary \n]
puts $report "flat timing, $mode mode at $corner: [expr {$failures ? "FAIL" : "PASS"}]"
close $report
exit [expr {$failures ? 1 : 0}]

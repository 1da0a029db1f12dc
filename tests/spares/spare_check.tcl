# Spare groups within reach of every register, clock gate and SRAM pin: LEVEL=... DEF_FILE=... REPORT=... [CASE=...]
set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set report_file $::env(REPORT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [file dirname $def_file]
set reach 25.0

set summary {}
set failures {}
proc fail {text} {
    lappend ::failures "FAIL: $text"
}
proc line {text} {
    lappend ::summary $text
}

# The report is written on every exit, so that a run that could not read its input still
# leaves its reason behind.
proc finish {{table {}}} {
    global summary failures report_file
    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report [join $summary \n]
    if {$table ne ""} {
        puts $report ""
        puts $report [join $table \n]
    }
    puts $report ""
    puts $report "failures: [llength $failures]"
    foreach text $failures {
        puts $report $text
    }
    set verdict [expr {[llength $failures] ? "failed" : "passed"}]
    puts $report "spare check: $verdict"
    close $report

    puts [join $summary \n]
    foreach text [lrange $failures 0 39] {
        puts $text
    }
    if {[llength $failures] > 40} {
        puts "... [expr {[llength $failures] - 40}] more failures in $report_file"
    }
    puts "spare check: $verdict ($report_file)"
    exit [expr {[llength $failures] ? 1 : 0}]
}
proc stop {text} {
    fail $text
    finish
}

line "Spare check of $level on $def_file"
line "Targets are the registers (flip-flops and latches other than the spare flops), the clock gates"
line "and the SRAM signal pins. A partition at the top is a macro and its contents are left out."
line "Distance is the straight line from the centre of a register or clock gate, or of an SRAM pin,"
line "to the centre of a complete group, which is the mean of its cells' centres. Every target must"
line "lie within $reach um of one. A group is complete when it holds its fourteen cells, placed and each"
line "of its kind (two INV, two NAND2, two NOR2, AOI22, OAI22, XOR2, AO22, BUF, SDFH, TIEHI, TIELO),"
line "its logic cells all RVT (regular) or all LVT (fast) as the placement stage listed it, every"
line "logic input on a net that only the group's own tie cell drives, no logic output on a net, and"
line "the flop with D on the group's tie-low net, SE on scan_en (through buffers and an even number"
line "of inverters), CLK on a net of the clock network from clk and SI driven."
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    line "case: $::env(CASE)"
}
line ""

# Inputs
if {![file exists $def_file]} {
    stop "no DEF $def_file"
}
set listed_file [file join $build_dir reports spares.rpt]
if {![file exists $listed_file]} {
    stop "no list of groups $listed_file"
}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x128.lef
if {$level eq "xbar"} {
    foreach partition {port_group middle_stage} {
        lappend lef_files [file join [file dirname $build_dir] $partition views $partition.lef]
    }
}
foreach lef $lef_files {
    if {![file exists $lef]} {
        stop "no LEF $lef"
    }
    if {[catch {read_lef $lef} message]} {
        stop "LEF $lef not read: $message"
    }
}

# The DEF's component count, against what the database holds once read: a component whose
# master no LEF defines is dropped or stops the reader
set components -1
set input [open $def_file]
while {[gets $input text] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $text -> components]} {
        break
    }
}
close $input
if {$components < 0} {
    stop "no COMPONENTS section in $def_file"
}
if {[catch {read_def $def_file} message]} {
    stop "DEF not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "DEF read, but no design in the database"
}
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getInsts]] != $components} {
    stop "$components components in the DEF, [llength [$block getInsts]] read (a master unknown?)"
}

# Groups listed by the placement stage
set listed [dict create]
set input [open $listed_file]
gets $input header
if {![regexp {^group\s+area\s+kind\s+x_um\s+y_um$} $header]} {
    close $input
    stop "unexpected header in $listed_file: $header"
}
while {[gets $input text] >= 0} {
    if {[string trim $text] eq ""} {
        continue
    }
    if {![regexp {^(spare_\d+)\s+(\S+)\s+(regular|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)$} $text -> group area kind x y]} {
        close $input
        stop "line not parsed in $listed_file: $text"
    }
    dict set listed $group $kind
}
close $input

# Members of a group: name suffix and the master's function
set member_kinds {
    inv0 INV inv1 INV nand0 NAND2 nand1 NAND2 nor0 NOR2 nor1 NOR2 aoi AOI22 oai OAI22
    xor XOR2 ao AO22 buf BUF flop SDFH tiehi TIEHI tielo TIELO
}
set register_pattern {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc box_centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Group name to a dict of member suffix to instance
proc spare_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group member]} {
            dict set groups $group $member $inst
        }
    }
    return $groups
}

# Mean of the centres of a group's cells
proc group_centre {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [dict values $members] {
        lassign [box_centre [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [dict size $members]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Registers, clock gates and SRAM signal pins: kind, name, x and y in um. A partition at the
# top is a macro and is left out.
proc reach_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x128"} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                lappend targets [list "SRAM pin" "[$inst getName]/[[$iterm getMTerm] getName]" {*}[box_centre [$iterm getBBox]]]
            }
        } elseif {[regexp {^ICG} $master]} {
            lappend targets [list "clock gate" [$inst getName] {*}[box_centre [$inst getBBox]]]
        } elseif {[regexp $::register_pattern $master] && ![regexp {^spare_\d+_flop$} [$inst getName]]} {
            lappend targets [list register [$inst getName] {*}[box_centre [$inst getBBox]]]
        }
    }
    return $targets
}

# A bad case may change the design here
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

# Nets fed from a port through buffers and inverters, by parity of inversion; clock gates pass
# the clock on from their CLK pin
proc network_from {port_name through} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set found [dict create [$bterm getNet] 0]
    set front [list [$bterm getNet]]
    while {[llength $front] > 0} {
        set later {}
        foreach net $front {
            set parity [dict get $found $net]
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {![regexp $through $master] || $pin ni {A CLK} || ![$iterm isInputSignal]} {
                    continue
                }
                set inverting [regexp {^(INV|CKINV)} $master]
                foreach output [[$iterm getInst] getITerms] {
                    set next [$output getNet]
                    if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $found $next]} {
                        dict set found $next [expr {$parity ^ $inverting}]
                        lappend later $next
                    }
                }
            }
        }
        set front $later
    }
    return $found
}
set clock_nets [network_from clk {^(BUF|HB|INV|CKINV|ICG)}]
set scan_enable_nets [network_from scan_en {^(BUF|HB|INV)}]
if {[dict size $clock_nets] == 0} {
    stop "no net on the clk port"
}
if {[dict size $scan_enable_nets] == 0} {
    stop "no net on the scan_en port"
}

# Drivers of a net: output pins of cells and input ports
proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend found "port [$bterm getName]"
        }
    }
    return $found
}

# Completeness of each group
set groups [spare_groups]
if {[dict size $groups] == 0} {
    stop "no spare group in $def_file"
}
set complete [dict create]
set kinds [dict create]
set spread_worst 0.0
set spread_group ""
dict for {group members} $groups {
    set faults {}
    dict for {member inst} $members {
        if {![dict exists $member_kinds $member]} {
            lappend faults "unknown member [$inst getName] ([[$inst getMaster] getName])"
        }
    }
    set thresholds {}
    foreach {member function} $member_kinds {
        if {![dict exists $members $member]} {
            lappend faults "no ${group}_$member"
            continue
        }
        set inst [dict get $members $member]
        set master [[$inst getMaster] getName]
        if {![$inst isPlaced]} {
            lappend faults "${group}_$member not placed"
        }
        if {![regexp "^${function}x(p)?\\d+_ASAP7_75t_(R|L|SL)\$" $master -> - threshold]} {
            lappend faults "${group}_$member is $master, not $function"
            continue
        }
        if {$function ni {TIEHI TIELO}} {
            lappend thresholds $threshold
        }
    }
    set kind [switch -- [lsort -unique $thresholds] {R {list regular} L {list fast} default {list mixed}}]
    if {$kind eq "mixed"} {
        lappend faults "logic cells of thresholds [join [lsort -unique $thresholds] {, }], neither all RVT nor all LVT"
    }
    dict set kinds $group $kind
    if {![dict exists $listed $group]} {
        lappend faults "not in $listed_file"
    } elseif {[dict get $listed $group] ne $kind} {
        lappend faults "$kind, listed as [dict get $listed $group]"
    }

    # Ties and logic pins
    set high_tie [expr {[dict exists $members tiehi] ? [dict get $members tiehi] : ""}]
    set low_tie [expr {[dict exists $members tielo] ? [dict get $members tielo] : ""}]
    set low_net NULL
    if {$low_tie ne ""} {
        set pin [$low_tie findITerm L]
        if {$pin ne "NULL"} {
            set low_net [$pin getNet]
        }
    }
    dict for {member inst} $members {
        if {![dict exists $member_kinds $member] || $member in {tiehi tielo}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set where "${group}_$member/$pin"
            if {[$iterm isOutputSignal]} {
                if {$member ne "flop" && $net ne "NULL"} {
                    lappend faults "$where drives [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend faults "$where open"
                continue
            }
            if {$member eq "flop" && $pin ne "D"} {
                set connected [switch -- $pin {
                    SE {expr {[dict exists $scan_enable_nets $net] && [dict get $scan_enable_nets $net] == 0}}
                    CLK {dict exists $clock_nets $net}
                    SI {expr {[llength [drivers $net]] == 1}}
                    default {expr {0}}
                }]
                if {!$connected} {
                    set from [lmap driver [drivers $net] {expr {[string match "port *" $driver] ? $driver : [[$driver getMaster] getName]}}]
                    lappend faults "$where on [$net getName] (driven by [expr {$from eq "" ? "nothing" : [join $from {, }]}]), not [dict get {SE scan_en CLK {the clock} SI {a scan chain}} $pin]"
                }
                continue
            }
            if {$member eq "flop" && $net ne $low_net} {
                lappend faults "$where on [$net getName], not the group's tie-low net"
            }
            set from [drivers $net]
            if {[llength $from] != 1 || [lindex $from 0] ni [list $high_tie $low_tie]} {
                set names [lmap driver $from {expr {[string match "port *" $driver] ? $driver : [$driver getName]}}]
                lappend faults "$where on [$net getName], driven by [expr {$names eq "" ? "nothing" : [join $names {, }]}], not a tie of the group"
            }
        }
    }

    set centre [group_centre $members]
    foreach inst [dict values $members] {
        lassign [box_centre [$inst getBBox]] x y
        set spread [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$spread > $spread_worst} {
            set spread_worst $spread
            set spread_group $group
        }
    }
    if {[llength $faults] == 0} {
        dict set complete $group $centre
    } else {
        foreach text $faults {
            fail "$group incomplete: $text"
        }
    }
}
dict for {group kind} $listed {
    if {![dict exists $groups $group]} {
        fail "$group listed in $listed_file, not in the DEF"
    }
}

# Nearest complete group to every target
set targets [reach_targets]
set served [dict create]
set worst -1.0
set worst_text "none"
set target_counts [dict create register 0 "clock gate" 0 "SRAM pin" 0]
foreach target $targets {
    lassign $target kind name x y
    dict incr target_counts $kind
    set nearest ""
    set distance inf
    dict for {group centre} $complete {
        set gap [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$gap < $distance} {
            set distance $gap
            set nearest $group
        }
    }
    if {$nearest ne ""} {
        dict incr served $nearest
    }
    if {$distance > $worst} {
        set worst $distance
        set worst_text [format "%.2f um, %s %s to %s" $distance $kind $name [expr {$nearest eq "" ? "no group" : $nearest}]]
    }
    if {$distance > $reach && $nearest eq ""} {
        fail [format "%s %s at (%.2f, %.2f) has no complete group at all" $kind $name $x $y]
    } elseif {$distance > $reach} {
        fail [format "%s %s at (%.2f, %.2f) is %.2f um from the nearest complete group (%s)" $kind $name $x $y $distance $nearest]
    }
}
if {[llength $targets] == 0} {
    fail "no register, clock gate or SRAM pin in $def_file"
}

# Share of the level's cells: standard cells without taps, fillers, decaps and antenna
# diodes, and without macros
set cells 0
set area 0.0
set spare_cells 0
set spare_area 0.0
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        if {[$master getName] ne "fakeram_256x128"} {
            incr partitions
        }
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^spare_\d+_} [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $cell_area}]
    }
}

set regular [llength [lsearch -all -exact [dict values $kinds] regular]]
set fast [llength [lsearch -all -exact [dict values $kinds] fast]]
line [format "%-24s %d (%d listed by placement)" "groups found" [dict size $groups] [dict size $listed]]
line [format "%-24s %d" "complete" [dict size $complete]]
line [format "%-24s %d regular, %d fast" "kinds" $regular $fast]
line [format "%-24s %d of %d standard cells (%.2f%%)" "spare cells" $spare_cells $cells [expr {100.0 * $spare_cells / max(1, $cells)}]]
line [format "%-24s %.2f of %.2f um2 (%.2f%%)" "spare cell area" $spare_area $area [expr {100.0 * $spare_area / max(1e-9, $area)}]]
line [format "%-24s %d registers, %d clock gates, %d SRAM signal pins%s" "targets" [dict get $target_counts register] \
    [dict get $target_counts "clock gate"] [dict get $target_counts "SRAM pin"] [expr {$partitions ? ", $partitions partitions left out" : ""}]]
line [format "%-24s %s (limit %.0f um)" "worst distance" $worst_text $reach]
line [format "%-24s %.2f um (%s)" "widest group" $spread_worst $spread_group]

# Table of groups
set table [list "Targets of a group are those whose nearest complete group it is." ""]
lappend table [format "%-10s %-8s %9s %9s %-8s %8s" group kind x_um y_um complete targets]
foreach group [lsort [dict keys $groups]] {
    lassign [group_centre [dict get $groups $group]] x y
    lappend table [format "%-10s %-8s %9.2f %9.2f %-8s %8d" $group [dict get $kinds $group] $x $y \
        [expr {[dict exists $complete $group] ? "yes" : "no"}] [expr {[dict exists $served $group] ? [dict get $served $group] : 0}]]
}
finish $table

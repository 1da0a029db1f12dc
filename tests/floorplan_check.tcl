# Floorplan and scan check of a placed partition or the top: LEVEL=... DEF_FILE=... [CASE=...]
set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir $level setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$level eq "xbar"} {
    foreach partition {port_group middle_stage} {
        read_lef [file join [file dirname [file dirname $::env(DEF_FILE)]] $partition views $partition.lef]
    }
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL: $text"
}
proc micron {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Top tracks and the copies the top places
# Layer: direction, offset and pitch in nm of the top's stock tracks.
set top_tracks {M4 {y 12 48} M5 {x 12 48} M6 {y 16 64} M7 {x 16 64}}
if {$level eq "port_group"} {
    set orientations {R0 MX MY R180}
} else {
    set orientations {R0}
}
# Each copy's origin is a multiple of 48 nm in x and y.
set origin_x 0
set origin_y 0

# Expected edge and layer of each port
if {$level eq "port_group"} {
    set pin_rules {
        {ing_*} west M4
        {to_mid_* from_mid_*} east M4
        {clk free_* rep_* port_enable* bank_enable* rst_n scan_* spare_*} east M4
        {rd_*} south M5
    }
} elseif {$level eq "middle_stage"} {
    set pin_rules {
        {clk rst_n scan_* spare_*} south M5
    }
} else {
    set pin_rules {
        {qm_*} south {M5 M7}
        {clk rst_n scan_*} south M5
    }
}

# Top ports by the group that they serve: ingress ports 0 to 7 west, 8 to 15 east; reads of groups
# 1 and 3 north, of groups 0 and 2 south
proc top_port_rule {name} {
    if {![regexp {^(ing|rd)_(\w+)\[(\d+)\]$} $name -> kind field bit]} {
        return {}
    }
    if {$kind eq "ing"} {
        set width [dict get {valid 1 start 1 end 1 count 5 data 128} $field]
        set port [expr {$bit / $width}]
        return [list [expr {$port < 8 ? "west" : "east"}] M4]
    }
    set width [dict get {req 1 valid 1 addr 8 data 128} $field]
    set group [expr {$bit / $width / 8}]
    return [list [expr {$group % 2 ? "north" : "south"}] M5]
}

# A bad case may change the input here
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]

# Utilization
# At the top, of the rows' area, the partitions left out
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    if {[$master getType] eq "BLOCK"} {
        set core_area [expr {$core_area - double([$master getWidth]) * [$master getHeight]}]
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {[info exists target_utilization]} {
    puts [format "utilization: %.1f%% (target %d%%)" $utilization $target_utilization]
} else {
    puts [format "utilization: %.1f%% of the area beside the partitions" $utilization]
}

# Pin sides and layers, and every pin on the top's tracks in every orientation
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "$name has [llength $pins] pins"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr pin_count

    if {[$box xMin] == 0} {
        set edge west
    } elseif {[$box xMax] == $die_width} {
        set edge east
    } elseif {[$box yMin] == 0} {
        set edge south
    } elseif {[$box yMax] == $die_height} {
        set edge north
    } else {
        set edge none
    }
    set expected {}
    foreach {patterns rule_edge rule_layer} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected [list $rule_edge $rule_layer]
                break
            }
        }
        if {$expected ne ""} {
            break
        }
    }
    if {$expected eq "" && $level eq "middle_stage"} {
        regexp {\[(\d+)\]} $name -> bit
        set width_of {valid 1 first 1 last 1 drop 1 count 5 data 128}
        regexp {^(in|out)_(\w+)\[} $name -> direction field
        set field_width [expr {$field eq "port" ? ($direction eq "in" ? 2 : 4) : [dict get $width_of $field]}]
        set group [expr {$bit / $field_width / 4}]
        set expected [list [expr {$group < 2 ? "west" : "east"}] M4]
    }
    if {$expected eq "" && $level eq "xbar"} {
        set expected [top_port_rule $name]
    }
    if {$expected eq ""} {
        fail "$name has no rule"
    } elseif {$edge ne [lindex $expected 0] || $layer ni [lindex $expected 1]} {
        fail "$name on $edge $layer, expected $expected"
    }
    if {![dict exists $top_tracks $layer]} {
        fail "$name on $layer, which the top has no pin tracks for"
        continue
    }
    lassign [dict get $top_tracks $layer] axis offset pitch
    set nm [expr {1000.0 / $dbu}]
    foreach orientation $orientations {
        set x [expr {$centre_x * $nm}]
        set y [expr {$centre_y * $nm}]
        if {$orientation in {MY R180}} {
            set x [expr {$die_width * $nm - $x}]
        }
        if {$orientation in {MX R180}} {
            set y [expr {$die_height * $nm - $y}]
        }
        set position [expr {round($axis eq "x" ? $x + $origin_x : $y + $origin_y)}]
        if {($position - $offset) % $pitch != 0} {
            fail "$name off the top's $layer tracks in $orientation ($axis = $position nm)"
        }
    }
}
puts "pins checked: $pin_count in [llength $orientations] orientations"

# Routing layers
# Partitions route to M6, the top to M7
if {$level eq "xbar"} {
    set highest M7
    if {![regexp {^M\d+-(M\d+)$} $top_signal_layers -> top_layer] || $top_layer ne $highest} {
        fail "signal layers of the top do not end at $highest"
    }
} else {
    set highest M6
    set platform_text [read [open [file join $flow_dir common platform.tcl]]]
    if {![regexp {set signal_layers M\d+-(M\d+)} $platform_text -> top_layer] || $top_layer ne $highest} {
        fail "signal layers of the flow do not end at $highest"
    }
}
set highest_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {$level eq "xbar" && [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        if {[$box getTechLayer] eq "NULL"} {
            continue
        }
        if {[[$box getTechLayer] getRoutingLevel] > $highest_level} {
            fail "[$bterm getName] above $highest"
        }
    }
}

if {$level eq "xbar"} {
    # Copies: orientation by quadrant, origin on the 48 nm grid, offsets of the pin rule
    set copy_rules {u_group0 {R0 west south} u_group1 {MX west north} u_group2 {MY east south}
                    u_group3 {R180 east north} u_middle {R0 centre centre}}
    set nm [expr {1000.0 / $dbu}]
    foreach {name rule} $copy_rules {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no copy $name"
            continue
        }
        set box [$inst getBBox]
        set origin($name) [list [expr {round([$box xMin] * $nm)}] [expr {round([$box yMin] * $nm)}]]
        lassign $origin($name) x y
        puts "copy $name [$inst getOrient] at [micron [$box xMin]] [micron [$box yMin]]"
        if {[$inst getOrient] ne [lindex $rule 0]} {
            fail "$name in [$inst getOrient], expected [lindex $rule 0]"
        }
        if {$x % 48 != 0 || $y % 48 != 0} {
            fail "$name origin ($x, $y nm) off the 48 nm grid"
        }
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side_x [expr {$centre_x < $die_width / 3 ? "west" : ($centre_x > 2 * $die_width / 3 ? "east" : "centre")}]
        set side_y [expr {$centre_y < $die_height / 3 ? "south" : ($centre_y > 2 * $die_height / 3 ? "north" : "centre")}]
        if {$side_x ne [lindex $rule 1] || ($side_y ne [lindex $rule 2] && [lindex $rule 2] ne "centre")} {
            fail "$name in the $side_x $side_y, expected [lrange $rule 1 2]"
        }
    }
    if {[array size origin] == 5} {
        set south [lindex $origin(u_group0) 1]
        foreach {name expected} [list u_middle [expr {$south + 131088}] u_group1 [expr {$south + 196848}] \
                                      u_group2 $south u_group3 [expr {$south + 196848}]] {
            if {[lindex $origin($name) 1] != $expected} {
                fail "$name at y = [lindex $origin($name) 1] nm, the pin rule gives $expected nm"
            }
        }
    }

    # Every partition pin on the top's tracks, and each link pin facing its partner
    set partition_pins 0
    set link_nets 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set mterm_pins [[$iterm getMTerm] getMPins]
            set layer [[[lindex [[lindex $mterm_pins 0] getGeometry] 0] getTechLayer] getName]
            set box [$iterm getBBox]
            lassign [dict get $top_tracks $layer] axis offset pitch
            set position [expr {round(($axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2.0 * $nm)}]
            if {($position - $offset) % $pitch != 0} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] off the top's $layer tracks ($axis = $position nm)"
            }
            incr partition_pins
        }
    }
    foreach net [$block getNets] {
        set ends {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                lappend ends $iterm
            }
        }
        if {[llength $ends] != 2 || [llength [$net getBTerms]] != 0} {
            continue
        }
        set names [lmap iterm $ends {[$iterm getInst] getName}]
        if {"u_middle" ni $names} {
            continue
        }
        incr link_nets
        lassign [lmap iterm $ends {$iterm getBBox}] first second
        if {[$first yMin] + [$first yMax] != [$second yMin] + [$second yMax]} {
            fail "link [$net getName] between [join $names { and }] changes track"
        }
    }
    puts "partition pins checked: $partition_pins, link nets straight across: $link_nets"
    if {$link_nets != 4 * 1120} {
        fail "$link_nets link nets, expected [expr {4 * 1120}]"
    }

    # Ingress pins on the track of the group pin that they feed, read pins within a micron of
    # theirs, seen through the port buffer
    proc group_pins {net} {
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "BLOCK"} {
                lappend found $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        foreach far [[$other getNet] getITerms] {
                            if {[[[$far getInst] getMaster] getType] eq "BLOCK"} {
                                lappend found $far
                            }
                        }
                    }
                }
            }
        }
        return $found
    }
    set facing 0
    set facing_ports 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match ing_* $name] && ![string match rd_* $name]} {
            continue
        }
        incr facing_ports
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        foreach iterm [group_pins [$bterm getNet]] {
            set box [$iterm getBBox]
            if {[string match ing_* $name]} {
                set offset [expr {abs([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2}]
                set allowed 0
            } else {
                set offset [expr {abs([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2}]
                set allowed $dbu
            }
            if {$offset > $allowed} {
                fail "$name [micron $offset] um off [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            incr facing
        }
    }
    puts "ingress and read pins facing their group pins: $facing of $facing_ports"
    if {$facing != $facing_ports} {
        fail "[expr {$facing_ports - $facing}] ingress and read pins reach no group pin"
    }

    # Queue-manager span: about 80 um mid-south, with no read pin in it
    set queue_west inf
    set queue_east -inf
    foreach bterm [$block getBTerms] {
        if {[string match qm_* [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set queue_west [expr {min($queue_west, [$box xMin])}]
            set queue_east [expr {max($queue_east, [$box xMax])}]
        }
    }
    puts "queue-manager span: [micron $queue_west] to [micron $queue_east] um"
    if {$queue_east - $queue_west > 85 * $dbu || abs(($queue_west + $queue_east) / 2 - $die_width / 2) > 5 * $dbu} {
        fail "queue-manager pins span [micron $queue_west] to [micron $queue_east] um, not 80 um mid-south"
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[string match rd_* $name] && [$box yMin] == 0 && [$box xMax] > $queue_west - $dbu && [$box xMin] < $queue_east + $dbu} {
            fail "$name inside the queue-manager span"
        }
        if {[string match scan_* $name] && [$box xMin] > $queue_west} {
            fail "$name not west of the queue-manager span"
        }
        if {$name in {clk rst_n} && ([$box xMin] > 10 * $dbu || [$box yMin] > 10 * $dbu)} {
            fail "$name not at the southwest corner"
        }
    }
}

# SRAMs: orientation, row, channels and keep-outs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams $inst
    }
}
if {$level eq "port_group"} {
    if {[llength $srams] != 8} {
        fail "[llength $srams] SRAMs, expected 8"
    }
    foreach inst $srams {
        regexp {local_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
        set expected [expr {$bank % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $expected} {
            fail "[$inst getName] in [$inst getOrient], expected $expected"
        }
        if {[[$inst getBBox] yMin] != round($sram_row_y * $dbu)} {
            fail "[$inst getName] at y = [micron [[$inst getBBox] yMin]] um, not on the row above the read band"
        }
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            puts "note: [$inst getName] is [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        set sram_box($bank) [list [$box xMin] [$box xMax]]
    }
    for {set pair 0} {$pair < 4} {incr pair} {
        set channel [expr {[lindex $sram_box([expr {2 * $pair + 1}]) 0] - [lindex $sram_box([expr {2 * $pair}]) 1]}]
        puts "pair $pair channel [micron $channel] um"
        if {abs($channel - $sram_channel * $dbu) > 0.5 * $dbu} {
            fail "pair $pair channel [micron $channel] um"
        }
    }
    set halo_x [expr {round($sram_halo_x * $dbu)}]
    set halo_y [expr {round($sram_halo_y * $dbu)}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE* [[$inst getMaster] getType]]} {
            continue
        }
        set box [$inst getBBox]
        foreach sram $srams {
            set keep [$sram getBBox]
            if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
                [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
                incr intruders
            }
        }
    }
    puts "cells in SRAM keep-outs: $intruders"
    if {$intruders > 0} {
        fail "$intruders cells inside the SRAM keep-outs"
    }
} elseif {[llength $srams] != 0} {
    fail "[llength $srams] SRAMs in $level"
}

# Scan: no plain flop left, and two chains from scan_in to scan_out through every scan flop; at
# the top, ten chains, chain 2g + k from its port straight into chain k of group g, chains 8 and 9
# into the middle stage's, each leaving its partition through top flops for scan_out
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        fail "[$inst getName] is a plain flop ($master)"
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
            fail "[$inst getName] has an open SE or SI"
        }
    }
}
# Follow each chain through buffers and inverters from scan_in to scan_out
# From a net, the next stage is the first SI, or the scan_out pin, behind a tree of
# buffers and inverters that repair may have put there.
proc next_stage {net out_name} {
    set front [list $net]
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
        set later {}
        foreach current $front {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $out_name} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$current getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
                if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [string match scan_in* [[$iterm getMTerm] getName]]} {
                    return [list partition $iterm]
                }
            }
            foreach iterm [$current getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend later [$out getNet]
                        }
                    }
                }
            }
        }
        set front $later
    }
    return {}
}

set chained 0
set chain_count [expr {$level eq "xbar" ? 10 : 2}]
for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set reached 0
    set length 0
    set entered 1
    # At the top the port feeds its partition's chain straight, through buffers at most
    if {$level eq "xbar"} {
        set entered 0
        set stage [next_stage $net "scan_out\[$k\]"]
        set expected [expr {$k < 8 ? "u_group[expr {$k / 2}]" : "u_middle"}]
        set pin "scan_in\[[expr {$k % 2}]\]"
        if {[lindex $stage 0] ne "partition"} {
            puts "scan chain $k: scan_in\[$k\] feeds [expr {$stage eq "" ? "nothing" : "a [lindex $stage 0]"}] before any partition"
            set net NULL
        } elseif {[[[lindex $stage 1] getInst] getName] ne $expected || [[[lindex $stage 1] getMTerm] getName] ne $pin} {
            puts "scan chain $k enters [[[lindex $stage 1] getInst] getName]/[[[lindex $stage 1] getMTerm] getName], expected $expected/$pin"
            set net NULL
        } else {
            puts "scan chain $k: into $expected/$pin"
            set entered 1
            set net [[[[lindex $stage 1] getInst] findITerm "scan_out\[[expr {$k % 2}]\]"] getNet]
        }
    }
    while {$net ne "NULL" && $length <= $scan_flops} {
        set stage [next_stage $net "scan_out\[$k\]"]
        if {$stage eq ""} {
            puts "scan chain $k stops after $length flops at net [$net getName]"
            break
        }
        lassign $stage kind object
        if {$kind eq "port"} {
            set reached $entered
            break
        }
        if {$kind eq "partition"} {
            puts "scan chain $k enters [[$object getInst] getName]/[[$object getMTerm] getName] after $length flops"
            break
        }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    incr chained $length
    puts "scan chain $k: $length flops, [expr {$reached ? "reaches" : "does not reach"}] scan_out\[$k\]"
    if {!$reached} {
        fail "scan chain $k does not reach scan_out\[$k\]"
    }
}
puts "scan flops: $scan_flops, on chains: $chained"
if {$chained != $scan_flops || $scan_flops == 0} {
    fail "$chained of $scan_flops scan flops on the chains"
}

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
exit 0

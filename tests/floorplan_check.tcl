# Floorplan and scan check of a placed partition: LEVEL=... DEF_FILE=... [CASE=...]
set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir $level setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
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
set top_tracks {M4 {y 12 48} M5 {x 12 48} M6 {y 16 64}}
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
        {clk free_* rep_* port_enable* bank_enable* rst_n scan_*} east M4
        {rd_*} south M5
    }
} else {
    set pin_rules {
        {clk rst_n scan_*} south M5
    }
}

# A bad case may change the input here
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]

# Utilization
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization: %.1f%% (target %d%%)" $utilization $target_utilization]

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
    if {$expected eq ""} {
        fail "$name has no rule"
    } elseif {$edge ne [lindex $expected 0] || $layer ne [lindex $expected 1]} {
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
set platform_text [read [open [file join $flow_dir common platform.tcl]]]
if {![regexp {set signal_layers M\d+-(M\d+)} $platform_text -> top_layer] || $top_layer ne "M6"} {
    fail "signal layers of the flow do not end at M6"
}
foreach bterm [$block getBTerms] {
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        if {[$box getTechLayer] eq "NULL"} {
            continue
        }
        if {[[$box getTechLayer] getRoutingLevel] > 6} {
            fail "[$bterm getName] above M6"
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
        if {[[$inst getBBox] yMin] != 0} {
            fail "[$inst getName] not on the read edge"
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

# Scan: no plain flop left, and two chains from scan_in to scan_out through every scan flop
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
for {set k 0} {$k < 2} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set reached 0
    set length 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set stage [next_stage $net "scan_out\[$k\]"]
        if {$stage eq ""} {
            puts "scan chain $k stops after $length flops at net [$net getName]"
            break
        }
        lassign $stage kind object
        if {$kind eq "port"} {
            set reached 1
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

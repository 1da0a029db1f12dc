# LEF abstract of the slice from the top's routed database: DB_FILE=... LEF=FILE
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Supply pins
# The top's grid ends in its own VDD and VSS pins (M9 straps over the die), which the abstract
# writes as supply pins.
foreach {net use} {VDD POWER VSS GROUND} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getSigType] ne $use} {
        error "lef: the database has no $use pin $net"
    }
}

# Rectangles in database units: what is left of a rectangle once others are cut out of it,
# slab by slab across x
proc subtract_rects {rect cuts} {
    lassign $rect x1 y1 x2 y2
    set inside {}
    set xs [list $x1 $x2]
    foreach cut $cuts {
        lassign $cut cx1 cy1 cx2 cy2
        if {$cx2 <= $x1 || $cx1 >= $x2 || $cy2 <= $y1 || $cy1 >= $y2} {
            continue
        }
        set cut [list [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}] [expr {min($cx2, $x2)}] [expr {min($cy2, $y2)}]]
        lappend inside $cut
        lappend xs [lindex $cut 0] [lindex $cut 2]
    }
    if {[llength $inside] == 0} {
        return [list $rect]
    }
    set xs [lsort -integer -unique $xs]
    set result {}
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        set spans {}
        foreach cut $inside {
            lassign $cut cx1 cy1 cx2 cy2
            if {$cx1 <= $xa && $cx2 >= $xb} {
                lappend spans [list $cy1 $cy2]
            }
        }
        set y $y1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span ya yb
            if {$ya > $y} {
                lappend result [list $xa $y $xb $ya]
            }
            set y [expr {max($y, $yb)}]
        }
        if {$y < $y2} {
            lappend result [list $xa $y $xb $y2]
        }
    }
    return $result
}

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc lef_rect {rect} {
    global dbu
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
}

# Metal of the supply nets beyond the outline, by layer; signal wires must stay inside it
set beyond [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set pieces [subtract_rects $rect [list $outline]]
            if {[llength $pieces] == 0} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                dict lappend beyond $layer {*}$pieces
            }
        }
    }
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        set box [$wire getBBox]
        if {[llength [subtract_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list $outline]]] > 0} {
            error "lef: signal net [$net getName] leaves the outline"
        }
    }
}

set raw_file $::env(LEF).raw
write_abstract_lef -bloat_occupied_layers $raw_file
set channel [open $raw_file]
set lines [split [read $channel] \n]
close $channel

# Obstructions
# write_abstract_lef blocks each layer that the slice uses over the outline and 23 nm past its
# south edge, which closes over the pins on that edge (the vias of the supply straps to the rails
# reach that far). Every obstruction is held to the outline, and the supply metal beyond it is
# added as it stands. The supply pins are cut out of the obstructions on their layers, so that
# the M9 straps stay open to the chip's grid above them.
set supply [dict create]
set pin ""
set layer ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin in {VDD VSS} && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    } elseif {$pin in {VDD VSS} && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict lappend supply $layer [lmap value [list $x1 $y1 $x2 $y2] {to_dbu $value}]
    }
}

set result {}
set in_obs 0
set layers {}
set blocked [dict create]
foreach line $lines {
    if {!$in_obs && [regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        dict for {name pieces} $beyond {
            if {$name ni $layers} {
                lappend layers $name
            }
        }
        lappend result "  OBS"
        set count 0
        foreach name $layers {
            lappend result "    LAYER $name ;"
            set cuts [expr {[dict exists $supply $name] ? [dict get $supply $name] : {}}]
            set rects {}
            if {[dict exists $blocked $name]} {
                foreach rect [dict get $blocked $name] {
                    set held [subtract_rects $rect [subtract_rects $rect [list $outline]]]
                    foreach piece $held {
                        lappend rects {*}[subtract_rects $piece $cuts]
                    }
                }
            }
            if {[dict exists $beyond $name]} {
                foreach piece [lsort -unique [dict get $beyond $name]] {
                    lappend rects {*}[subtract_rects $piece $cuts]
                }
            }
            foreach rect $rects {
                lappend result [lef_rect $rect]
                incr count
            }
        }
        lappend result "  END"
        puts "lef: [llength $layers] layers blocked with $count rectangles"
        continue
    }
    if {$in_obs} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend layers $layer
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            dict lappend blocked $layer [lmap value [list $x1 $y1 $x2 $y2] {to_dbu $value}]
        } else {
            error "lef: unexpected line in the obstructions: $line"
        }
        continue
    }
    lappend result $line
}
if {[llength $layers] == 0} {
    error "lef: the abstract has no obstructions"
}
set channel [open $::env(LEF) w]
puts -nonewline $channel [join $result \n]
close $channel
file delete $raw_file
dict for {name pieces} $beyond {
    puts "lef: [llength $pieces] supply shapes beyond the outline on $name"
}

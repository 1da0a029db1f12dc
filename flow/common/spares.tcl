# Spare groups for metal-only fixes
# Sourced after the first global placement and before the scan chains are stitched, with the
# level's settings (spare_areas and the rest). A group stands at each point of a grid over every area, beside each cluster of
# spare ports, and beside any register, clock gate or SRAM pin that the grid leaves out of reach.
# Its logic cells and ties are dont_touch. Its flop is left free for the tree builder (a
# dont_touch flop stops it), has its data tied low and joins the scan chains like any other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of one group: name, function and the master of a regular and of a fast group
# A metal-only fix can't resize a cell or change its threshold, so groups near the paths that
# set closure carry LVT cells of twice the drive. AOI22 and OAI22 have no x2 cell in the kit.
set spare_kinds {
    inv0  inv   INVx1_ASAP7_75t_R    INVx2_ASAP7_75t_L
    inv1  inv   INVx1_ASAP7_75t_R    INVx2_ASAP7_75t_L
    nand0 nand2 NAND2x1_ASAP7_75t_R  NAND2x2_ASAP7_75t_L
    nand1 nand2 NAND2x1_ASAP7_75t_R  NAND2x2_ASAP7_75t_L
    nor0  nor2  NOR2x1_ASAP7_75t_R   NOR2x2_ASAP7_75t_L
    nor1  nor2  NOR2x1_ASAP7_75t_R   NOR2x2_ASAP7_75t_L
    aoi   aoi22 AOI22x1_ASAP7_75t_R  AOI22x1_ASAP7_75t_L
    oai   oai22 OAI22x1_ASAP7_75t_R  OAI22x1_ASAP7_75t_L
    xor   xor2  XOR2x1_ASAP7_75t_R   XOR2x2_ASAP7_75t_L
    ao    ao22  AO22x1_ASAP7_75t_R   AO22x2_ASAP7_75t_L
    buf   buf   BUFx2_ASAP7_75t_R    BUFx4_ASAP7_75t_L
    flop  flop  SDFHx1_ASAP7_75t_R   SDFHx1_ASAP7_75t_L
    tiehi tiehi TIEHIx1_ASAP7_75t_R  TIEHIx1_ASAP7_75t_R
    tielo tielo TIELOx1_ASAP7_75t_R  TIELOx1_ASAP7_75t_R
}

# Tied value of each input by function: NAND and OAI inputs high, the rest low, so that both ties
# have loads and every output sits at a known value
set spare_tied [dict create \
    inv   {A low} \
    nand2 {A high B high} \
    nor2  {A low B low} \
    aoi22 {A1 low A2 low B1 low B2 low} \
    oai22 {A1 high A2 high B1 high B2 high} \
    xor2  {A low B low} \
    ao22  {A1 low A2 low B1 low B2 low} \
    buf   {A low} \
    flop  {D low}]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Places where a group may stand: in a row, clear of every macro and its halo, and out of the
# level's keep-out boxes (um)
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set blocked_boxes $spare_keepouts
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked_boxes [list [expr {[um [$box xMin]] - $spare_halo}] [expr {[um [$box yMin]] - $spare_halo}] \
            [expr {[um [$box xMax]] + $spare_halo}] [expr {[um [$box yMax]] + $spare_halo}]]
    }
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# A group spans about 3 um of two rows; its centre and the four corners of that span must be free
proc free_place {x y} {
    foreach {dx dy} {0 0 -1.6 -0.3 1.6 -0.3 -1.6 0.3 1.6 0.3} {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        set in_row 0
        foreach box $::row_boxes {
            if {[inside $px $py $box]} {
                set in_row 1
                break
            }
        }
        if {!$in_row} {
            return 0
        }
        foreach box $::blocked_boxes {
            if {[inside $px $py $box]} {
                return 0
            }
        }
    }
    return 1
}

# Nearest free place to a point, searched in rings 0.5 um apart up to 20 um
proc nearest_free {x y} {
    if {[free_place $x $y]} {
        return [list $x $y]
    }
    for {set ring 1} {$ring <= 40} {incr ring} {
        set best {}
        set best_distance inf
        set reach [expr {0.5 * $ring}]
        for {set step -$ring} {$step <= $ring} {incr step} {
            set along [expr {0.5 * $step}]
            foreach {px py} [list [expr {$x + $along}] [expr {$y - $reach}] [expr {$x + $along}] [expr {$y + $reach}] \
                    [expr {$x - $reach}] [expr {$y + $along}] [expr {$x + $reach}] [expr {$y + $along}]] {
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$distance < $best_distance && [free_place $px $py]} {
                    set best [list $px $py]
                    set best_distance $distance
                }
            }
        }
        if {$best ne {}} {
            return $best
        }
    }
    error [format "spares: no free place within 20 um of %.1f %.1f" $x $y]
}

# Registers, clock gates and SRAM signal pins, which must each lie within reach of a group
set targets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[string match fakeram* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            lappend targets [list [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
                [um [expr {([$pin yMin] + [$pin yMax]) / 2}]] [$inst getName]]
        }
    } elseif {[regexp {^(SDFH|DFFH|ICG)} [$master getName]]} {
        lappend targets [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]]
    }
}

# Group points: the grid of each area, the spare ports, then the targets left out of reach
set points {}
foreach area $spare_areas {
    lassign $area name x0 y0 x1 y1 pitch
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch - 1e-6)))}]
    set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch - 1e-6)))}]
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]
            lappend points [list {*}[nearest_free $x $y] $name]
        }
    }
}

# Beside the spare ports
# A partition's group stands inside its edge, at the middle of its spare pins. The top's stand
# outside each partition's spare pins, beyond its halo. Either is left out where a grid point
# is already near.
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc moved_off_edge {x y box distance} {
    lassign $box x0 y0 x1 y1
    set gaps [list [expr {abs($x - $x0)}] [expr {abs($x1 - $x)}] [expr {abs($y - $y0)}] [expr {abs($y1 - $y)}]]
    set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set step [lindex {{1 0} {-1 0} {0 1} {0 -1}} $edge]
    return [list [expr {$x + [lindex $step 0] * $distance}] [expr {$y + [lindex $step 1] * $distance}]]
}
set port_places {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[regexp {^spare_(in|out)} [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            lappend pin_boxes [box_um [$bpin getBBox]]
        }
    }
}
if {[llength $pin_boxes] > 0} {
    lappend port_places [list $pin_boxes [box_um [$block getDieArea]] $spare_port_inset]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set pin_boxes {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^spare_(in|out)} [[$iterm getMTerm] getName]]} {
            lappend pin_boxes [box_um [$iterm getBBox]]
        }
    }
    if {[llength $pin_boxes] > 0} {
        lappend port_places [list $pin_boxes [box_um [$inst getBBox]] [expr {-$spare_port_inset}]]
    }
}
foreach place $port_places {
    lassign $place pin_boxes outline inset
    set sum_x 0.0
    set sum_y 0.0
    foreach box $pin_boxes {
        lassign $box px0 py0 px1 py1
        set sum_x [expr {$sum_x + ($px0 + $px1) / 2}]
        set sum_y [expr {$sum_y + ($py0 + $py1) / 2}]
    }
    lassign [moved_off_edge [expr {$sum_x / [llength $pin_boxes]}] [expr {$sum_y / [llength $pin_boxes]}] \
        $outline $inset] x y
    set near 0
    foreach point $points {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $spare_port_near} {
            set near 1
        }
    }
    if {!$near} {
        lappend points [list {*}[nearest_free $x $y] ports]
    }
}

# Targets out of reach of every point get a group at the centre of their neighbours out of reach
proc out_of_reach {targets points reach} {
    set left {}
    foreach target $targets {
        lassign $target x y
        set covered 0
        foreach point $points {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $target
        }
    }
    return $left
}
set left [out_of_reach $targets $points $spare_reach]
while {[llength $left] > 0} {
    lassign [lindex $left 0] x y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach target $left {
        if {hypot([lindex $target 0] - $x, [lindex $target 1] - $y) <= $spare_reach} {
            set sum_x [expr {$sum_x + [lindex $target 0]}]
            set sum_y [expr {$sum_y + [lindex $target 1]}]
            incr count
        }
    }
    set place [nearest_free [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) > $spare_reach} {
        set place [nearest_free $x $y]
    }
    lappend points [list {*}$place outlier]
    set before [llength $left]
    set left [out_of_reach $left [list [lindex $points end]] $spare_reach]
    if {[llength $left] >= $before} {
        error [format "spares: no group reaches %s at %.1f %.1f" [lindex $left 0 2] $x $y]
    }
}

# Fast groups stand within reach of a register of the paths that set closure
proc fast_group {x y} {
    global targets spare_fast_pattern spare_reach
    if {$spare_fast_pattern eq ""} {
        return 0
    }
    foreach target $targets {
        if {[regexp $spare_fast_pattern [lindex $target 2]] &&
            hypot([lindex $target 0] - $x, [lindex $target 1] - $y) <= $spare_reach} {
            return 1
        }
    }
    return 0
}

# Cells
# The cells of a group are laid out in two rows about its point, where detailed placement
# finds them legal sites, and join the region that holds the point, if any.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set report [open $build_dir/reports/spares.rpt w]
puts $report [format "%-10s %-8s %-8s %9s %9s" group area kind x_um y_um]
set index 0
set counts [dict create regular 0 fast 0]
foreach point $points {
    lassign $point x y area
    set group [format "spare_%02d" $index]
    set kind [expr {[fast_group $x $y] ? "fast" : "regular"}]
    dict incr counts $kind
    set high [odb::dbNet_create $block ${group}_high]
    set low [odb::dbNet_create $block ${group}_low]
    set half [expr {[llength $spare_kinds] / 8}]
    set offsets {0.0 0.0}
    set cell 0
    foreach {name function regular fast} $spare_kinds {
        set master [[ord::get_db] findMaster [expr {$kind eq "fast" ? $fast : $regular}]]
        if {$master eq "NULL"} {
            error "spares: no cell [expr {$kind eq "fast" ? $fast : $regular}]"
        }
        set inst [odb::dbInst_create $block $master ${group}_$name]
        set line [expr {$cell < $half ? 0 : 1}]
        set width [um [$master getWidth]]
        set cell_x [expr {$x - 1.8 + [lindex $offsets $line]}]
        set cell_y [expr {$y - $row_height + $line * $row_height}]
        lset offsets $line [expr {[lindex $offsets $line] + $width}]
        $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr cell
        switch $function {
            tiehi {
                [$inst findITerm H] connect $high
            }
            tielo {
                [$inst findITerm L] connect $low
            }
            default {
                foreach {pin value} [dict get $spare_tied $function] {
                    [$inst findITerm $pin] connect [expr {$value eq "high" ? $high : $low}]
                }
            }
        }
        if {$function eq "flop"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable_net
            [$inst findITerm QN] connect [odb::dbNet_create $block ${group}_flop_qn]
        } else {
            $inst setDoNotTouch 1
        }
        foreach region_group [$block getGroups] {
            set region [$region_group getRegion]
            if {$region eq "NULL"} {
                continue
            }
            foreach box [$region getBoundaries] {
                if {[inside $x $y [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]} {
                    $region_group addInst $inst
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} {
                break
            }
        }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    puts $report [format "%-10s %-8s %-8s %9.2f %9.2f" $group $area $kind $x $y]
    incr index
}
close $report
global_connect
puts "spares: $index groups ([dict get $counts regular] regular, [dict get $counts fast] fast), [expr {$index * [llength $spare_kinds] / 4}] cells"

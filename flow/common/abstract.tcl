# Abstract of a routed partition for the top: LEVEL=... BUILD_DIR=... DB_FILE=... CORNER=slow|typical|fast
# One corner a session: with several loaded, every view gets the slow clock-to-output.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# Cells of this corner
# The SRAM has a typical view only; the constraints derate it at every corner.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
    read_liberty $nldm_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $nldm_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $nldm_dir/fakeram_256x128.lib

read_db $::env(DB_FILE)

# Timing of the routed database
# The views carry the tree's latency: the port delays count from the registers' mean arrival
# behind the built tree, and the wires are extracted.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "abstract: [file tail $::env(DB_FILE)] has no routed wires"
}
set ::clock_tree_built 1

# Constraints without port drivers
# A driving cell on clk would count the driver's delay into every arc of the view. scan_en
# stays free, so that the shift paths keep their arcs.
set ::TIMING_VIEW 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics from the finish stage
# Extracting again in this session left the clock nets without their wire (1.2 fF on the root
# net against 10.5 fF in the finish stage's file), and the views then carried about 60% of the
# tree's latency.
set spef_file [file join [file dirname $::env(DB_FILE)] final_$corner.spef]
if {![file exists $spef_file]} {
    error "abstract: no parasitics $spef_file"
}
read_spef $spef_file
puts "abstract of $level at $corner from [file tail $::env(DB_FILE)] and [file tail $spef_file]"

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# Metal shapes of the block beyond its outline, by layer: {x1 y1 x2 y2} in um
# The supply straps' vias to the rails on the outline reach up to 23 nm past the south and north
# edges; a via counts on both of its metal layers.
proc outside_shapes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set shapes [dict create]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
                        && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} {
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
                set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {double($value) / $dbu}
                }]
                foreach layer $layers {
                    dict lappend shapes $layer $rect
                }
            }
        }
        # Signal wires are checked too: none may leave the outline unseen
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            set box [$wire getBBox]
            if {$box ne "" && $box ne "NULL" && ([$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
                    || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax])} {
                error "abstract: signal net [$net getName] leaves the outline"
            }
        }
    }
    return $shapes
}

# LEF rectangles of one layer's shapes beyond the outline
proc added_rects {outside layer} {
    set rects {}
    if {[dict exists $outside $layer]} {
        foreach rect [dict get $outside $layer] {
            lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
    }
    return $rects
}

# Obstructions held to the outline
# write_abstract_lef bloats each layer's obstruction to cover every shape, so on M5 it reached
# 23 nm past the south and north edges and closed over the read pins there: the top's router
# then reached them only from above, through the block's M6 (r08: 39,188 router markers, all at
# the read edges). Each metal layer's obstruction is held to the outline, and the shapes beyond
# it are added as they are, so that nothing of the block is hidden from the top.
proc hold_obstructions_to_outline {lef_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
        x_min y_min x_max y_max
    set outside [outside_shapes]
    set file [open $lef_file]
    set lines [split [read $file] "\n"]
    close $file
    set result {}
    set in_obs 0
    set layer ""
    set clipped 0
    set added 0
    set seen {}
    foreach line $lines {
        if {!$in_obs && [regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
            lappend result $line
            continue
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} {
            # The last layer's shapes beyond the outline, then layers that have such shapes but
            # no obstruction of their own
            if {[regexp {^M\d$} $layer] && $layer ni $seen} {
                foreach rect [added_rects $outside $layer] {
                    lappend result $rect
                    incr added
                }
                lappend seen $layer
            }
            dict for {other rects} $outside {
                if {$other ni $seen} {
                    lappend result "    LAYER $other ;"
                    foreach rect [added_rects $outside $other] {
                        lappend result $rect
                        incr added
                    }
                }
            }
            set in_obs 0
            lappend result $line
            continue
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            # Close the layer before: its shapes beyond the outline follow its rectangles
            if {[regexp {^M\d$} $layer]} {
                foreach rect [added_rects $outside $layer] {
                    lappend result $rect
                    incr added
                }
                lappend seen $layer
            }
            set layer $name
            lappend result $line
            continue
        }
        if {$in_obs && [regexp {^M\d$} $layer] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            set clip [list [expr {max($x1, $x_min)}] [expr {max($y1, $y_min)}] \
                [expr {min($x2, $x_max)}] [expr {min($y2, $y_max)}]]
            if {[lindex $clip 0] >= [lindex $clip 2] || [lindex $clip 1] >= [lindex $clip 3]} {
                incr clipped
                continue
            }
            if {$clip ne [list $x1 $y1 $x2 $y2]} {
                incr clipped
            }
            lappend result [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$clip]
            continue
        }
        lappend result $line
    }
    if {$in_obs} {
        error "abstract: $lef_file has an OBS section without its END"
    }
    set file [open $lef_file w]
    puts -nonewline $file [join $result "\n"]
    close $file
    puts "abstract: $clipped metal obstructions held to the outline, $added shapes beyond it added"
}

# Outline, pins and blockages
# Every layer that the block uses is blocked over the whole outline, so the top routes over
# it only on M7 and above and reaches the pins from outside.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    hold_obstructions_to_outline $view_dir/$level.lef
}

# Placement stage shared by the partitions
# Stops with an error, and writes no database, on a constraint that matches nothing, an
# unconstrained endpoint, a macro off its place and an open supply.

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Object queries that fail on a pattern that matches nothing
# The timer only warns on such a pattern and drops the constraint.
proc strict_query {query args} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" ni $options} {
        if {$patterns eq {} && [llength [loose_$query -quiet {*}$options]] == 0} {
            error "constraints: $query $args matches nothing"
        }
        foreach pattern $patterns {
            if {[llength [loose_$query -quiet {*}$options $pattern]] == 0} {
                error "constraints: $query $pattern matches nothing"
            }
        }
    }
    return [loose_$query {*}$args]
}

# Constraints in the functional mode
# With scan_en free the enable pins of all scan flops are the worst ends (-159 ps in the port
# group), and timing-driven placement weighed the scan_en nets in place of the functional paths. We hold it at 0 for placement and
# setup repair, as sign-off's functional mode does; the port buffers, the repair of the
# scan_en tree and the figures with scan_en free see it free.
set ::SCAN_ENABLE 0
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
    rename $query loose_$query
    interp alias {} $query {} strict_query $query
}
set failed [catch {load_timing} message]
foreach query $queries {
    interp alias {} $query {}
    rename loose_$query $query
}
if {$failed} {
    error "placement stopped: the constraints do not read cleanly ($message)"
}

# Macros
# Each lies inside the core, overlaps no other and has every signal pin centred on a track of
# its layer, so that the router reaches it straight.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
            [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend macro_faults "[$inst getName] overlaps [$other getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        if {![info exists tracks([$layer getName])]} {
            set grid [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set tracks([$layer getName]) [lsort -integer -unique [$grid getGridY]]
            } else {
                set tracks([$layer getName]) [lsort -integer -unique [$grid getGridX]]
            }
        }
        set pin [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } else {
            set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
        if {[lsearch -sorted -integer $tracks([$layer getName]) $centre] < 0} {
            lappend macro_faults "[$inst getName] pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        }
    }
}
if {[llength $macro_faults] > 0} {
    puts [join [lrange $macro_faults 0 19] \n]
    error "placement stopped: [llength $macro_faults] macro faults"
}
puts "macros: [llength $macros] inside the core, apart and on the tracks"

# Tool-only settings for this stage, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) place.tcl]
if {[file exists $hook]} {
    source $hook
}

# First global placement, then the chains by location
# SLVT cells are barred until the last repair, so that LVT and RVT close what they can.
set slvt_cells *_ASAP7_75t_SL
set_dont_use $slvt_cells
global_placement -timing_driven -density $place_density

# Cells that the floorplan placed as FIRM beside their pins are free for repair and legalization.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Unconstrained endpoints, once the scan inputs are wired
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]} {
    error "placement stopped: unconstrained endpoints, ports or clock pins (check_setup above)"
}

# Port buffers, repair and legal rows
# The chains are not placed again: a second global placement let the scan nets pull port
# registers away from their pins. Every port gets a buffer beside its pin, which sign-off
# asks for and which drives the pin in place of a small flop. The fanout bound gives
# scan_en, the reset and the write selects their buffer trees. Port buffers are LVT: the
# tool's pick, an SLVT one, took the middle stage to 31% SLVT against a limit of 32%, and
# RVT ones cost 40 ps on its output ports; the last setup repair may still make one SLVT.
# buffer_ports passes over an input under case analysis, so scan_en is free here.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
set_max_fanout $max_fanout [current_design]
repair_design

# Setup repair in the functional mode
# Setup repair aims 10 ps past zero, besides the 1 to 1.5 % of the period that it keeps for
# wires by itself. Most late paths end or start at ports, which count from the mean clock
# arrival, and the floorplan allows the registers on the two sides of a boundary 20 ps
# apart: we keep the half of that for a register that the tree clocks late.
set_case_analysis 0 [get_ports scan_en]
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin

# Scan enable tree
# The layout flow gives the scan_en tree the same quarter of the period as a port. A repair
# with scan_en free also sized the functional paths down for area, and one in the functional
# mode sized the untimed tree down, so the tree is repaired last, with every other cell held.
set tree_cells {}
set tree_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $tree_nets] > 0} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend tree_cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_nets [$output getNet]
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
}
foreach inst $tree_cells {
    $inst setDoNotTouch 0
}
unset_case_analysis [get_ports scan_en]
repair_timing -setup
foreach inst [$block getInsts] {
    if {![spare_logic $inst]} {
        $inst setDoNotTouch 0
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies
# Port buffers and repair add cells after the grid was built; global_connect puts their
# supply pins on the nets. Every supply pin must then be on VDD or VSS, and each supply net's
# shapes joined.
global_connect
set supply_faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            lappend supply_faults "[$inst getName] pin [[$iterm getMTerm] getName] is on $on, not $wanted"
        }
    }
}
if {[llength $supply_faults] > 0} {
    puts [join [lrange $supply_faults 0 19] \n]
    error "placement stopped: [llength $supply_faults] supply pins off VDD and VSS"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            error "placement stopped: supply net [$net getName] is not joined ($message)"
        }
    }
}

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v

# Reports
# Setup at the slow corner and hold at the fast one, with the derates of the constraints and
# scan_en at 0 as in sign-off's functional mode, besides the figures with scan_en free.
estimate_parasitics -placement
set reports $build_dir/reports
set free_setup [worst_slack -max -corner slow]
set free_hold [worst_slack -min -corner fast]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -corner fast > $reports/place_hold_paths.rpt
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]

# Threshold shares of the standard cells, taps aside
array set flavour_count {L 0 R 0 SL 0}
set standard_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        incr flavour_count($flavour)
        incr standard_cells
    }
}

set summary [open $reports/place_summary.rpt w]
puts $summary "level $level"
puts $summary "setup_wns_ps [format %.1f $setup_wns]"
puts $summary "setup_tns_ps [format %.1f $setup_tns]"
puts $summary "hold_wns_ps [format %.1f $hold_wns]"
puts $summary "hold_tns_ps [format %.1f $hold_tns]"
puts $summary "setup_wns_scan_free_ps [format %.1f $free_setup]"
puts $summary "hold_wns_scan_free_ps [format %.1f $free_hold]"
puts $summary "standard_cells $standard_cells"
foreach flavour {L R SL} {
    puts $summary "cells_${flavour}vt_pct [format %.1f [expr {100.0 * $flavour_count($flavour) / $standard_cells}]]"
}
close $summary
report_design_area >> $reports/place_summary.rpt
report_cell_usage > $reports/place_cells.rpt

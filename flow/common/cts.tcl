# Clock tree stage shared by the partitions

read_db $build_dir/2_place.odb
set block [ord::get_db_block]
load_timing
source [file join [file dirname [info script]] stage.tcl]

# Tool-only settings for this stage, when the layout tool has any
set hook [file join $::env(PNR_HOOK_DIR) cts.tcl]
if {[file exists $hook]} {
    source $hook
}

# Clock wires
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from the
# registers that write and read them. We build the register tree alone and hang each SRAM on it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off clk"

# Clock gates sized as leaf buffers
source [file join [file dirname [info script]] gates.tcl]
set gates [leaf_gates]
size_gates_before_tree $gates

# Register tree
# One threshold, LVT, in both partitions, so that their trees scale alike from SS to FF, as the
# floorplan asks of the top's branches too. The leaves are sized by load among x4, x8 and x12.
# The skew bound keeps the builder from spending skew on data paths: registers on the two
# sides of a boundary must stay within 20 ps. Sign-off allows 60 ps of slew at a clock pin at
# TT; we aim at 50 at SS, where the builder took 37.5 by itself and needed nine levels.
# scan_en is held at 0, as in sign-off's functional mode.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 50
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set cluster_options [expr {[info exists clock_cluster_size] ? [list -sink_clustering_size $clock_cluster_size] : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -max_slew $clock_max_slew {*}$cluster_options

# Gates sized against the leaves beside them
set_propagated_clock [all_clocks]
estimate_parasitics -placement
size_gates $gates $clock_max_slew

# SRAM clock pins onto the register tree
# Each SRAM goes beside the leaf that clocks most of its own registers: those that drive its
# address and enables and those that take its read data. Its write data comes from the cell
# registers that all eight banks share, which are left out. The SRAM's clock pin (25 fF) would
# slow that leaf, so it gets a buffer of its own, the tree's largest, on the leaf's parent net.
set dbu [$block getDbUnitsPerMicron]
foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]
    set sram [get_cells $name]
    set own_inputs [get_pins -of_objects $sram -filter "direction == input"]
    set own_inputs [lsearch -all -inline -not -glob [lmap pin $own_inputs {get_full_name $pin}] */wd_in*]
    set registers [concat \
        [get_fanin -to [get_pins $own_inputs] -startpoints_only -only_cells] \
        [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -endpoints_only -only_cells]]
    set votes [dict create]
    foreach register $registers {
        set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
        if {[llength $clock_pin] == 1 && [string match clknet_* [get_full_name [get_nets -of_objects $clock_pin]]]} {
            dict incr votes [get_full_name [get_nets -of_objects $clock_pin]]
        }
    }
    if {[dict size $votes] == 0} {
        error "clock tree: no register of [get_full_name $sram] is clocked by the tree"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set leaf_buffer [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
    set parent [get_nets -of_objects [get_pins -of_objects $leaf_buffer -filter "direction == input"]]
    $iterm connect [sta::sta_to_db_net $parent]
    set box [$iterm getBBox]
    insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [list $name/clk] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name sram_clkbuf -net_name sram_clk
    puts "clock tree: [get_full_name $sram] beside $leaf, which clocks [dict get $votes $leaf] of its\
        [llength $registers] registers"
}

# Constraints behind the tree
# Port delays count from the mean clock arrival, which the constraints take from the tree
# once it is built.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Setup repair in the functional mode
# As at placement, repair aims 10 ps past zero, half the 20 ps that the floorplan allows
# between registers on the two sides of a boundary. The scan_en tree is held meanwhile.
set setup_margin 10
set scan_tree [scan_enable_tree]
foreach inst $scan_tree {
    $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
foreach inst $scan_tree {
    $inst setDoNotTouch 0
}

# Hold repair with scan_en free, so that the shift paths are repaired too
# The SRAM's 50 ps hold is in its Liberty. The margin covers flat timing across the levels,
# which read hold inside a block 4 to 6 ps worse than the block alone; the routing stage
# repairs hold again on the global routes.
# Every input port has a minimum delay of 0 from the mean clock arrival, so each of the middle
# stage's 2,224 link inputs needs about 20 ps at FF behind its port buffer. With plain buffers
# that took 3,442 cells (10.6% of the cell area) and hit the repair's buffer limit; the
# platform's hold cells (HB*, barred with all *xp* cells) give that delay in one cell.
# Hold repair keeps the setup margin in hand, as at global route: without it, it left the port
# group's input paths at 0 ps of setup.
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
set held_buffers [expr {$hold_keeps_port_buffers ? [port_buffers] : {}}]
foreach inst $held_buffers {
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
foreach inst $held_buffers {
    $inst setDoNotTouch 0
}
set_dont_use $hold_cells
detailed_placement

# Clock buffers beside the rails' via stacks
# The rails are fed where a strap's via stack meets them, every 5.4 um in open rows. A row in an
# SRAM channel stops at the SRAM's halo, so its far end can lie 5 um from the one stack that
# reaches it. A BUFx12 of the tree there drew 53 uA along the rails and dropped 1.05% on VDD and
# 1.18% on VSS at sign-off (r16), against the partition's 1%; every other cell stayed under
# 0.8%. Each clock buffer whose rails have no stack within half the strap pitch is moved to the
# nearest stack and placed legally again.
proc rail_vias {} {
    set vias [dict create]
    foreach name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M2"} {
                    continue
                }
                dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return $vias
}

# Distance (dbu) from a cell's centre to the nearest stack on the farther of its two rails, and
# that stack's x
proc rail_reach {inst vias} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set worst 0
    set column $centre
    foreach rail [list [$box yMin] [$box yMax]] {
        set best inf
        set best_x $centre
        if {[dict exists $vias $rail]} {
            foreach x [dict get $vias $rail] {
                if {abs($x - $centre) < $best} {
                    set best [expr {abs($x - $centre)}]
                    set best_x $x
                }
            }
        }
        if {$best > $worst} {
            set worst $best
            set column $best_x
        }
    }
    return [list $worst $column]
}

set rail_limit [expr {round($grid_strap_pitch / 2 * $dbu)}]
set vias [rail_vias]
set moved {}
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|sram_clkbuf)} [$inst getName]]} {
        continue
    }
    lassign [rail_reach $inst $vias] reach column
    if {$reach > $rail_limit && $reach ne "inf"} {
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {round($column - $width / 2)}] $y
        lappend moved [list $inst $reach]
    }
}
if {[llength $moved] > 0} {
    detailed_placement
    set vias [rail_vias]
    foreach entry $moved {
        lassign $entry inst before
        lassign [rail_reach $inst $vias] after
        puts [format "clock tree: %s moved to the rails' via stack, %.2f um from it before, %.2f after" \
            [$inst getName] [expr {double($before) / $dbu}] [expr {$after eq "inf" ? -1 : double($after) / $dbu}]]
    }
}
puts "clock tree: [llength $moved] clock buffers moved to the rails' via stacks"
check_placement -verbose
global_connect

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def

# Reports
estimate_parasitics -placement
write_summary cts

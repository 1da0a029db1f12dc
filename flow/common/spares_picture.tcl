# Picture of a level with a ring at each spare group: LEVEL=... BUILD_DIR=... STAGE=2_place|final|...
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set level $::env(LEVEL)
set stage $::env(STAGE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$level eq "xbar"} {
    foreach partition {port_group middle_stage} {
        read_lef [file join [file dirname $build_dir] $partition views $partition.lef]
    }
}
read_def $build_dir/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply grid left out, so that the cells and the rings show
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# Group centres and kinds
# A group is fast when its inverters are LVT, as the placement stage makes them.
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
if {[dict size $groups] == 0} {
    error "spares picture: no spare group in $build_dir/$stage.def"
}

# Rings are special wires on layers that no level uses once the grid is gone: M8 for a
# regular group and the pad layer for a fast one, which the viewer draws in violet and
# magenta. Their size follows the picture's scale so that they stay visible.
set resolution [expr {$stage eq "2_place" ? 0.1 : ($level eq "xbar" ? 0.5 : 0.25)}]
set half [expr {round(max(3.0, 20 * $resolution) * $dbu)}]
set width [expr {round(max(0.5, 5 * $resolution) * $dbu)}]
set tech [ord::get_db_tech]
set counts [dict create regular 0 fast 0]
foreach kind {regular fast} layer_name {M8 Pad} {
    set layer [$tech findLayer $layer_name]
    set net [odb::dbNet_create $block spare_rings_$kind]
    $net setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    dict for {group points} $groups {
        set inverter [$block findInst ${group}_inv0]
        set fast [expr {$inverter ne "NULL" && [string match *_L [[$inverter getMaster] getName]]}]
        if {$fast != ($kind eq "fast")} {
            continue
        }
        dict incr counts $kind
        set sum_x 0.0
        set sum_y 0.0
        foreach {x y} $points {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {round($sum_x * 2 / [llength $points])}]
        set y [expr {round($sum_y * 2 / [llength $points])}]
        set x0 [expr {$x - $half}]
        set y0 [expr {$y - $half}]
        set x1 [expr {$x + $half}]
        set y1 [expr {$y + $half}]
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $width}] STRIPE
        odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $width}] $x1 $y1 STRIPE
        odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
        odb::dbSBox_create $wire $layer [expr {$x1 - $width}] $y0 $x1 $y1 STRIPE
    }
}
puts "spares picture: [dict get $counts regular] regular groups ringed on M8, [dict get $counts fast] fast on the pad layer"

# Spare cells that an ECO used, each boxed on M9
if {[info exists ::env(USED_CELLS)]} {
    set layer [$tech findLayer M9]
    set net [odb::dbNet_create $block spare_used]
    $net setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    set channel [open $::env(USED_CELLS)]
    set used 0
    foreach name [split [string trim [read $channel]] "\n"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "spares picture: no instance $name"
        }
        set box [$inst getBBox]
        set margin [expr {round(1.5 * $dbu)}]
        odb::dbSBox_create $wire $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] STRIPE
        incr used
    }
    close $channel
    puts "spares picture: $used used spare cells boxed on M9"
}
save_image -resolution $resolution $build_dir/reports/spares.png

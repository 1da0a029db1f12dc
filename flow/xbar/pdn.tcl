# Power grid: the top's rows to M6 as in the partitions, M7 to M9 over the die, and the
# partitions' M6 straps joined from M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform's settings, which stops any drop analysis. These
# are the platform's extraction rules for a wire of least width, in kohm per um.
set_layer_rc -layer M8 -resistance 8.447e-3
set_layer_rc -layer M9 -resistance 8.895e-3

# Top grid
# The slice's supply pins are its M9 straps, where the chip's bumps land. The V6 and V8 arrays
# need the wider cut pitches: pdngen's own break the via spacing rules.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing [expr {$upper_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width -spacing [expr {$bump_strap_pitch / 2 - $upper_strap_width}] \
    -pitch $bump_strap_pitch -offset [expr {$bump_strap_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $pin_strap_width -spacing [expr {$upper_strap_pitch / 2 - $pin_strap_width}] \
    -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are the M6 straps; M7 straps cross them and drop onto each.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {port_group middle_stage} \
    -orient {R0 MX MY R180} -halo [list $partition_halo_x $partition_halo_y $partition_halo_x $partition_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Feed points
# Bumps of each rail on a 54 um grid, centred on the die, VSS midway between VDD bumps. A bump
# feeds the M9 strap of its net nearest its centre at three points under its pad. We record
# them for sign-off's power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc m9_straps {net_name} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}
set bump_count [expr {int(($die_width - $bump_pad) / $bump_pitch)}]
set first_bump [expr {($die_width - ($bump_count - 1) * $bump_pitch) / 2}]
set feed_points [dict create VDD {} VSS {}]
foreach {net_name shift} [list VDD 0 VSS [expr {$bump_pitch / 2}]] {
    set straps [m9_straps $net_name]
    for {set i 0} {$i < $bump_count} {incr i} {
        set bump_x [expr {($first_bump + $shift + $i * $bump_pitch) * $dbu}]
        if {$bump_x + $bump_pad / 2 * $dbu > $die_width * $dbu} {
            continue
        }
        set strap [lindex [lsort -real -index 1 [lmap centre $straps {list $centre [expr {abs($centre - $bump_x)}]}]] 0 0]
        for {set j 0} {$j < $bump_count} {incr j} {
            set bump_y [expr {$first_bump + $shift + $j * $bump_pitch}]
            if {$bump_y + $bump_pad / 2 > $die_height} {
                continue
            }
            foreach along {-6 0 6} {
                dict lappend feed_points $net_name [list M9 [expr {double($strap) / $dbu}] [expr {$bump_y + $along}]]
            }
        }
    }
}
set sources [open $build_dir/reports/power_sources.toml w]
puts $sources "# Feed points of the top's grid for sign-off's IR drop, written by flow/xbar/pdn.tcl (layer, and x"
puts $sources "# and y in um on the net's M9 straps). signoff/xbar_feed_points.toml is this file as committed."
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
    set points [lmap point [dict get $feed_points $net_name] {format {["%s", %.3f, %.3f]} {*}$point}]
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    puts "feed points of $net_name: [llength $points] at [expr {[llength $points] / 3}] bumps"
}
close $sources

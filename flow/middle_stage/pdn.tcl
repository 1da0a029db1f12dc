# Power grid to M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Link edges
# Both long edges carry a link pin, 0.24 um deep, on every M4 track, and a rail via stack closes
# the M4 track under it at its strap. Taking the stacks out of a 12 um strip along each edge left
# those rails fed along M1 and M2 from the centre, and they dropped 2.8% at sign-off against the
# partition's 1%. A pin needs only its own length and room for the via that takes its wire off
# the track, so we clear the stacks, with their M3 and M4 pads, from the first um of each edge.
# The nearest strap columns stand 2.6 um from the west edge and 1.4 um from the east one, so the
# loop finds nothing while the strap offsets stay as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set access_west [expr {round($link_access_depth * $dbu)}]
set access_east [expr {round(($block_width - $link_access_depth) * $dbu)}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] >= $access_west && [$box xMax] <= $access_east} {
                continue
            }
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] in {M3 M4}} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getTopLayer] getName] in {M3 M4 M5}} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

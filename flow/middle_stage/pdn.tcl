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

# Link strips
# Both long edges carry a link pin on every M4 track, so the rail vias up to M5 come out of
# a strip along each, with the M3 and M4 pads between them, which would be left floating;
# the rails there are fed along M1 and M2 from the centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_west [expr {round($link_strip_width * $dbu)}]
set strip_east [expr {round(($block_width - $link_strip_width) * $dbu)}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > $strip_west && [$box xMin] < $strip_east} {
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

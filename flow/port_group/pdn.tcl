# Power grid to M6, with the SRAMs joined from M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps over cells and SRAMs, and M6 straps, which the top meets from M7
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply stripes lie on M4 and meet the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -orient {R0 MY}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Link strip
# Every M4 track near the link edge carries a pin, and the rail vias up to M5 would close a
# third of them at each strap. We take those vias out of the strip, with the M3 and M4 pads
# between them, which would be left floating; its rails are fed along M1 and M2 from the
# straps further west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_count [llength [get_ports {to_mid_* from_mid_*}]]
set strip_left [expr {round(($block_width - $link_strip_width) * $dbu)}]
set strip_bottom [expr {round(($block_height - $link_top_gap - ($link_count + 20) * $pin_track_pitch) * $dbu)}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < $strip_left || [$box yMin] < $strip_bottom} {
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

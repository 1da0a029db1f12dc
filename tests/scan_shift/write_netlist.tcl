# Netlist of a layout database: DB_FILE=... NETLIST=...
read_db $::env(DB_FILE)

# Taps and fillers have no pins and no model: we leave them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist of $::env(DB_FILE): $::env(NETLIST)"

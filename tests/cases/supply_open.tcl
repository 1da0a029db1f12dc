# Floorplan with the VDD pin of SRAM 3 on a net of its own that no strap feeds, as a misspelt
# supply rule would leave it
# DB_IN=... DB_OUT=...
read_db $::env(DB_IN)
set block [ord::get_db_block]
set net [odb::dbNet_create $block VDD_RAM]
$net setSpecial
$net setSigType POWER
set sram [$block findInst {local_bank\[3\].u_channel.u_ram.u_ram}]
set pin [$sram findITerm VDD]
$pin disconnect
$pin connect $net
write_db $::env(DB_OUT)

# Floorplan with SRAM 3 moved 12 nm up, which takes its pins off the M4 tracks
# DB_IN=... DB_OUT=...
read_db $::env(DB_IN)
set sram [[ord::get_db_block] findInst {local_bank\[3\].u_channel.u_ram.u_ram}]
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation $x [expr {$y + 12}]
$sram setPlacementStatus $status
write_db $::env(DB_OUT)

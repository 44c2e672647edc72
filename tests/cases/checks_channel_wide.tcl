# Bad input for the channel check: the placed row with tile 5 moved 4 um east

source flow/row/common.tcl
source scripts/check_kit.tcl

read_check_kit SS
read_db $results/placed.odb
set tile [[ord::get_db_block] findInst u_tile5]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 4 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
$tile setPlacementStatus FIRM

file mkdir $::env(CASE_RESULTS)
write_db $::env(CASE_RESULTS)/placed.odb

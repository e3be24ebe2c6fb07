# One register file of the placed database turned a quarter (R90): the floorplan check must refuse it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set macro [$block findInst u_bank3.u_lvt.u_ram]
$macro setPlacementStatus PLACED
$macro setOrient R90
source scripts/floorplan_check.tcl

# One scan flop of the stitched database takes its scan input from a tie cell, which breaks its chain: the scan
# shift simulation must refuse the netlist.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    lappend names [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $names] [expr {[llength $names] / 2}]]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] broken_chain_tie]
set tie_net [odb::dbNet_create $block broken_chain_low]
[$tie findITerm L] connect $tie_net
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
global_connect
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $tie_net
puts "broken chain: [$flop getName]/SI tied low"
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  TAPCELL_ASAP7_75t_L} $::env(NETLIST)

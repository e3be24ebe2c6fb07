# SCAN FLOP SWAP
# Every plain flop becomes its mux-scan twin. SE follows scan_en, and SI is held low by one tie cell until the chains
# are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set plain_master DFFHQNx1_ASAP7_75t_L
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# dbInst swapMaster needs equal pin lists, so each flop is rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_master} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# The resizer would give every SI pin its own tie cell, so the net stays as it is until stitching.
$tie_net setDoNotTouch 1

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    incr left
  }
}
puts "scan swap: $swapped flops swapped to SDFHx1, $left other sequential cells"
if {$swapped == 0 || $left > 0} {
  error "scan swap: every flop must be a DFFHQNx1 before the swap"
}

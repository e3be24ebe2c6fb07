# The first flop of chain 0 trades places with a ring flop inside another chain: the floorplan check must find a
# chain that starts on a ring flop.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
proc scan_input_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "no scan input on [$net getName]"
}
set first [scan_input_load [$block findNet "scan_in_buffered\[0\]"]]
set ring ""
foreach inst [$block getInsts] {
  if {[string match u_ring.u_registers.* [$inst getName]]
      && [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    set ring $inst
    break
  }
}
foreach pin {SI QN} {
  set first_net [[$first findITerm $pin] getNet]
  set ring_net [[$ring findITerm $pin] getNet]
  [$first findITerm $pin] disconnect
  [$ring findITerm $pin] disconnect
  [$first findITerm $pin] connect $ring_net
  [$ring findITerm $pin] connect $first_net
}
source scripts/floorplan_check.tcl

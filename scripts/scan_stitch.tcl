# SCAN STITCH
# The scan flops of the globally placed design form 16 chains by location. The flops are cut into 16 stripes of equal
# count from west to east, and each chain runs north through the west half of its stripe and back south through the
# east half, so that both of its ends lie near the scan pins on the south edge. SDFHx1 has only QN, so every stage of
# a chain inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SYNCHRONIZER PAIRS
# A synchronizer's second stage follows its first in the chain, so that the first stage drives nothing but the
# second and no chain ends on a first stage.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    dict set flops [$inst getName] $inst
  }
}
set followers [dict create]
dict for {name inst} $flops {
  if {[regsub {sync\.first} $name {sync.q} second] && [dict exists $flops $second]} {
    dict set followers $name [dict get $flops $second]
  }
}
set units {}
dict for {name inst} $flops {
  if {[regsub {sync\.q} $name {sync.first} first] && [dict exists $followers $first]} continue
  set members [list $inst]
  if {[dict exists $followers $name]} {
    lappend members [dict get $followers $name]
  }
  lappend units [concat [center $inst] [list $members]]
}
set flop_count [dict size $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: only $flop_count scan flops"
}

proc ring_unit {unit} {
  return [string match u_ring.* [[lindex $unit 2 0] getName]]
}

# STRIPES
set units [lsort -integer -index 0 $units]
set target [expr {double($flop_count) / $chain_count}]
set stripes {}
set stripe {}
set taken 0
foreach unit $units {
  lappend stripe $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= round($target * ([llength $stripes] + 1)) && [llength $stripes] < $chain_count - 1} {
    lappend stripes $stripe
    set stripe {}
  }
}
lappend stripes $stripe

# CHAINS
set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch 0
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lindex $stripes $chain]
  set half [expr {[llength $stripe] / 2}]
  set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]

  # Ring flops leave the ends of a chain and follow its first core flop or lead to its last. Function mode times the
  # scan ports against clk, so a ring flop at an end made a crossing of each port.
  set chain_units [concat $north $south]
  set leading {}
  while {[llength $chain_units] > 0 && [ring_unit [lindex $chain_units 0]]} {
    lappend leading [lindex $chain_units 0]
    set chain_units [lrange $chain_units 1 end]
  }
  set trailing {}
  while {[llength $chain_units] > 0 && [ring_unit [lindex $chain_units end]]} {
    set trailing [linsert $trailing 0 [lindex $chain_units end]]
    set chain_units [lrange $chain_units 0 end-1]
  }
  if {[llength $chain_units] < 2} {
    error "scan stitch: chain $chain has fewer than two core flops"
  }
  set chain_units [concat [lrange $chain_units 0 0] $leading [lrange $chain_units 1 end-1] $trailing \
    [lrange $chain_units end end]]
  set order {}
  foreach unit $chain_units {
    lappend order {*}[lindex $unit 2]
  }

  # The scan input port drives the first flop through a port buffer.
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer\[$chain\]"]
  set buffered [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $buffered
  set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
  $in_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(2 * [$block getDbUnitsPerMicron])}]
  $in_buffer setPlacementStatus PLACED

  set previous $buffered
  foreach flop $order {
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $output connect $previous
    }
  }
  set last [lindex $order end]
  if {[string match "*sync.first*" [$last getName]]} {
    error "scan stitch: chain $chain ends on the synchronizer stage [$last getName]"
  }

  # The last flop drives the scan output port through a port buffer, in place of the tie cell that held it low.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
      error "scan stitch: scan_out\[$chain\] is driven by [[$iterm getInst] getName]"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  set out_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer\[$chain\]"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
  $out_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(2 * [$block getDbUnitsPerMicron])}]
  $out_buffer setPlacementStatus PLACED

  lappend chain_lengths [llength $order]
}

# The tie cell that held every SI pin low is no longer needed.
if {[llength [$tie_net getITerms]] != 1} {
  error "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] SI pins are still tied low"
}
odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net

set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
puts "scan stitch: $flop_count flops in $chain_count chains of $shortest to $longest ($chain_lengths)"
if {$longest > 1.1 * $shortest} {
  error "scan stitch: chains differ by more than 10%"
}

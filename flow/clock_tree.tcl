source flow/setup.tcl

read_db $build/3_place.odb
read_flow_constraints
load_parasitics_estimate $platform
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# REGISTER FILE CLOCK PINS
# The tree builder would put the 48 clock pins of the register files on a macro tree of their own, clocked well ahead
# of the flops, so that table and queue reads launch early and hold needs many buffers. The pins leave the clock net
# here and join the register tree at its nearest leaf once the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "clock tree: [$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}
set ungated_flops {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    lappend ungated_flops [$iterm getInst]
  }
}
puts "clock tree: [llength $macro_clock_pins] register file clock pins held back, [llength $ungated_flops] ungated flops"

# The test input of the ring clock mux leaves the clock net too. As a leaf of the register tree it brought the ring
# domain's flops in about 440 ps after the core's in scan shift, which then took hold buffers on the ring's scan
# hops that function mode's crossing budgets cannot carry.
set test_clock_pin [[$block findInst u_clock_mux.u_mux] findITerm B1]
if {[$test_clock_pin getNet] ne $clock_net} {
  error "clock tree: u_clock_mux.u_mux/B1 is not on clk"
}
$test_clock_pin disconnect

# TREE
# clk reaches the flops, the clock gates and the test input of the ring clock mux. ring_clk reaches the ring domain
# through the functional input of that mux.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Each register file gets a clock buffer of its own beside its clock pins, driven from the branch two buffers above
# its nearest ungated flop. Its own buffer and the 50 fF of its two clock pins then bring its clock in with the flops
# around it, where a buffer on the leaf's own feed came about 50 ps late and every write pin needed hold buffers. The
# leaf nets keep the loads that the tree was built for.
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_count 0
foreach inst [lsort -unique [lmap iterm $macro_clock_pins {$iterm getInst}]] {
  lassign [center [[$inst findITerm rclk] getBBox]] x y
  set nearest ""
  set best 0
  foreach flop $ungated_flops {
    lassign [center [$flop getBBox]] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  set feed [[$nearest findITerm CLK] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set feed [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $clock_buffer_master "macro_clock_buffer_$macro_count"]
  set net [odb::dbNet_create $block "macro_clock_$macro_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr macro_count
}
puts "clock tree: $macro_count register files joined the register tree through their own buffers"

# TEST CLOCK OF THE RING DOMAIN
# The mux's test input is fed from the ungated register tree at the depth that brings the ring flops in with the
# core's flops in scan shift: the mean core arrival less the ring tree's own insertion below the mux. Function mode
# timing gives both figures, since the ring tree below the mux is the same in either mode.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set core_pins [lmap flop $ungated_flops {string cat [$flop getName] /CLK}]
set ring_pins {}
foreach inst [$block getInsts] {
  if {[string match u_ring.* [$inst getName]] && [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    lappend ring_pins "[$inst getName]/CLK"
  }
}
set core_arrival [mean_arrival $core_pins]
set ring_insertion [expr {[mean_arrival $ring_pins] - [mean_arrival u_clock_mux.u_mux/A1]}]
set test_clock_buffer_delay 25.0
set dbu [$block getDbUnitsPerMicron]
set target [expr {$core_arrival - $ring_insertion - $test_clock_buffer_delay}]
lassign [center [$test_clock_pin getBBox]] mux_x mux_y

# Candidate feeds are the outputs of the buffers between clk and the first clock gate. Each is scored by its arrival's
# distance from the target and, at 0.2 ps a micron, by the wire to the mux.
set feeds {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [string match macro_clock_buffer_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend feeds $inst
    lappend nets $output
  }
}
set best_feed ""
foreach inst $feeds {
  set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
  lassign [center [$inst getBBox]] x y
  set score [expr {abs($arrival - $target) + 0.2 * (abs($x - $mux_x) + abs($y - $mux_y)) / $dbu}]
  if {$best_feed eq "" || $score < $best_score} {
    set best_feed $inst
    set best_score $score
    set best_arrival $arrival
  }
}
set test_clock_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] test_clock_buffer]
set test_clock_net [odb::dbNet_create $block test_clock]
$test_clock_net setSigType CLOCK
[$test_clock_buffer findITerm A] connect [[$best_feed findITerm Y] getNet]
[$test_clock_buffer findITerm Y] connect $test_clock_net
$test_clock_pin connect $test_clock_net
$test_clock_buffer setLocation [expr {int($mux_x)}] [expr {int($mux_y)}]
$test_clock_buffer setPlacementStatus PLACED
puts [format "clock tree: core flops at %.1f ps, ring tree %.1f ps below the mux, test clock fed from %s at %.1f ps" \
  $core_arrival $ring_insertion [$best_feed getName] $best_arrival]

# PORT BUDGETS FROM THE BUILT TREE
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $build/4_1_cts.odb

source flow/setup.tcl
source flow/eco_cells.tcl

read_db $build/5_2_route.odb
source flow/net_names.tcl
load_parasitics_estimate $platform
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
file mkdir $build/reports

# ROUTED PARASITICS
# Repair starts from the extracted wires at both corners. Nets that the repair changes take placement estimates
# until they are routed again.
# The SPEF is read before the constraints, since the port budgets take their reference register from the clock
# arrivals at the time the constraints are read. Read on placement estimates, the reference stood 13 ps late at SS
# and 8 ps late at FF in route 6, and the port inputs passed hold here while sign-off failed them. The SPEF is then
# read again, since a load set after it is timed wrongly until it is read anew.
foreach corner $corners {
  read_spef -corner $corner $build/5_2_route.spef
}
set ::clock_tree_built 1
read_flow_constraints
foreach corner $corners {
  read_spef -corner $corner $build/5_2_route.spef
}
est::set_parasitics_src placement
puts "eco: port budgets from [array names ::clock_arrival::chosen]"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators -format end > $build/reports/5_3_eco_electrical_before.rpt

# SHIFT HOLD ENDPOINTS
set shift_targets [read_shift_targets $build/5_3_eco_shift.txt]
puts "eco: [dict size $shift_targets] endpoints short of shift hold"

# SLEW ON THE ROUTED WIRES
# repair_design judges each net on its placement estimate, so a net whose routed wire breaks a limit while its
# estimate does not is left as it was: route 6 kept net10070, a BUFx10 driving 42 pins 47 um away, at 358 ps. Each
# net over the slew or capacitance limit on the extracted wires that the repair left unchanged gets a buffer, which
# then drives all its loads.
proc net_state {net} {
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
    } else {
      lappend loads [get_full_name $pin]
    }
  }
  return [list $driver [lsort $loads]]
}
set slow_nets {}
set channel [open $build/reports/5_3_eco_electrical_before.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin_name]} {
    set net [[sta::find_pin $pin_name] net]
    dict set slow_nets [get_full_name $net] [list $net [net_state $net]]
  }
}
close $channel

set before [cell_states $block]

# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path to within 47 ps of the mean clock arrival at each corner. The first
# flop of a scan chain counts as one, and route 6's tree clocked the first flop of chain 5, behind bank 2's own clock
# gates, 68 ps before the mean at SS. An early port register gets small buffers in front of its
# clock pin, one at a time, until it stands within 25 ps of the mean at every corner. A late one cannot be mended
# here and is listed. Arrivals and the mean over all registers are the ones that the constraints' library gives.
# The flow leaves scan_en free, which sign-off's modes hold, so it and test_mode start no port path here.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach pin [concat [sta::get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs enabled] \
    [sta::get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]] {
  if {[catch {get_full_name [get_cells -of_objects $pin]} name]} continue
  dict set port_registers $name 1
}
lassign [::clock_arrival::measure clk] clock_name clock_pins means
set arrivals {}
dict for {pin corners} $clock_pins {
  set name [sta::get_full_name [$pin instance]]
  if {[dict exists $port_registers $name]} {
    dict set arrivals $name $corners
  }
}
puts "eco: [dict size $arrivals] port registers on clk, mean arrival of all registers\
  [dict map {corner time} $means {format %.1f [expr {$time * 1e12}]}] ps"

proc worst_offset {corners means} {
  set worst 0.0
  dict for {corner time} $corners {
    set offset [expr {$time - [dict get $means $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

set skew_target 25e-12
set delay_count 0
set clock_delays {}
dict for {name corners} $arrivals {
  set offset [worst_offset $corners $means]
  if {$offset > $skew_target} {
    puts [format "eco: port register %s clocked %.1f ps late, left" $name [expr {$offset * 1e12}]]
    continue
  }
  set first $offset
  set buffers 0
  while {$offset < -$skew_target && $buffers < 6} {
    set box [[sta::sta_to_db_inst [sta::find_instance $name]] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::find_pin $name/CLK] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name port_clock_delay_ -net_name port_clock_net_]
    set_dont_touch $buffer
    lappend clock_delays $buffer
    incr delay_count
    incr buffers
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $name/CLK] vertices] 0]
    set offset [worst_offset [dict get [::clock_arrival::at_vertex $vertex rise] clk] $means]
  }
  if {$buffers > 0} {
    puts [format "eco: port register %s clocked %.1f ps from the mean, %.1f ps after %d buffers" $name \
      [expr {$first * 1e12}] [expr {$offset * 1e12}] $buffers]
  }
}
puts "eco: $delay_count clock delay buffers at port registers"

# REPAIR
# Electrical repair first, so that setup and hold are repaired on sound slews. The flow constraints leave scan_en
# free, which puts the scan shift paths into the hold repair beside the functional ones.
# The changed nets are routed after the repair and come out longer than their estimates, which took route 4's
# repaired clock gate enables from +1.0 ps to -9.0 ps. Both repairs keep a margin for it.
repair_design -slew_margin 10
set split_count 0
proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
dict for {name entry} $slow_nets {
  lassign $entry net state
  if {[net_state $net] ne $state} continue
  lassign $state driver loads
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [pin_centre [sta::find_pin $load]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  # Few loads at the end of a long wire need a repeater half way, not a buffer beside them.
  if {[llength $loads] < 4 && $driver ne ""} {
    lassign [pin_centre [sta::find_pin [lindex $driver 0]]] driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set centre [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [lmap load $loads {sta::find_pin $load}] -location $centre \
    -buffer_name eco_slew_buffer_ -net_name eco_slew_net_
  puts "eco: $name kept by the electrical repair, [llength $loads] loads now driven from a buffer at $centre um"
  incr split_count
}
puts "eco: [dict size $slow_nets] nets over a limit on the extracted wires, $split_count left by the repair and split"
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set hold_margin 8
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5} message]} {
  puts "eco: hold repair stopped early: $message"
}

# HOLD LEFT BY THE REPAIR
set scan_hold_margin 25
delay_hold_endpoints 0 $hold_margin $scan_hold_margin

# SHIFT HOLD
delay_shift_endpoints $shift_targets $hold_margin
report_worst_slack -max
report_worst_slack -min
report_tns

# The delay buffers are kept out of the repair, and free again for global_connect, which leaves a dont_touch cell's
# supply pins unconnected: route 7 reached sign-off with all 34 of them open.
if {[llength $clock_delays] > 0} {
  unset_dont_touch $clock_delays
}

# LEGALIZATION AND WIRES
set changed [place_changed $block $before]
unroute_moved $block $before $changed
write_db $build/5_3_eco_placed.odb

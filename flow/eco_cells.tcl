# CELL STATES
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [pin_nets $inst]]
  }
  return $states
}

# SHIFT HOLD ENDPOINTS
# flow/eco_shift.tcl lists the endpoints short of hold in scan shift on the extracted wires. Their earliest arrivals
# in this session are the start from which the delay that they need is counted.
proc earliest_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc read_shift_targets {shift_file} {
  set targets {}
  set channel [open $shift_file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (-?[0-9.]+(?:e[-+]?[0-9]+)?)$} $line -> name slack]} {
      error "eco: unreadable line in $shift_file: $line"
    }
    dict set targets $name [list $slack [earliest_arrival [get_pins $name]]]
  }
  close $channel
  return $targets
}

proc pin_location {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[sta::sta_to_db_inst [sta::find_instance [get_full_name [get_cells -of_objects $pin]]]] getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# HOLD DELAY CELLS
# repair_timing -hold can leave an endpoint unbuffered (RSZ-0064). Route 9's left the scan input of chain 11's first
# flop at -12.9 ps, which shift mode times. Each endpoint still short of hold gets delay cells in front of its pin,
# one at a time, up to the margin. A delay cell takes about 50 ps of setup at SS, so it needs 60 ps of setup slack.
# Endpoints under search_slack are taken up, and the scan inputs of the chains' first flops in every case.
# The first flops of the chains are held to 25 ps, since shift mode takes the scan inputs' budget from its own mean
# arrival, with the ring registers on clk, and every session picks its reference register anew. In route 9, chain
# 14's input passed the ECO and missed hold by 2.2 ps at SS in shift mode, 4.0 ps below its function mode slack.
proc delay_hold_endpoints {search_slack hold_margin scan_hold_margin} {
  set hold_targets {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $search_slack] {
    dict set hold_targets [get_full_name [get_property $path endpoint]] $hold_margin
  }
  foreach pin [sta::get_fanout -from [get_ports scan_in*] -endpoints_only -flat -trace_arcs enabled] {
    dict set hold_targets [get_full_name $pin] $scan_hold_margin
  }
  set short 0
  set total 0
  dict for {name margin} $hold_targets {
    if {[llength [get_ports -quiet $name]] > 0} {
      puts "eco: hold at port $name left"
      incr short
      continue
    }
    set pin [get_pins $name]
    set first [get_property $pin slack_min]
    if {$first >= $margin} continue
    incr short
    set location [pin_location $pin]
    set cells 0
    while {[get_property $pin slack_min] < $margin && [get_property $pin slack_max] > 60 && $cells < 3} {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -location $location \
        -buffer_name eco_hold_delay_ -net_name eco_hold_net_
      incr cells
    }
    incr total $cells
    puts [format "eco: hold at %s %.1f ps, %.1f ps after %d delay cells" $name $first [get_property $pin slack_min] \
      $cells]
  }
  puts "eco: $short endpoints short of their hold margin, $total delay cells"
  return $total
}

# SHIFT DELAY CELLS
# Each endpoint short of hold in scan shift gets delay cells in front of its pin until its earliest arrival in
# function mode has grown by its shortfall, counting what the repair before it already added. Function mode makes no
# hold check on a crossing between the core and ring domains, so the arrival is the measure.
proc delay_shift_endpoints {shift_targets hold_margin} {
  set total 0
  dict for {name entry} $shift_targets {
    lassign $entry slack start
    set pin [get_pins $name]
    set needed [expr {$hold_margin - $slack}]
    set location [pin_location $pin]
    set cells 0
    while {[earliest_arrival $pin] - $start < $needed && [get_property $pin slack_max] > 60 && $cells < 3} {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -location $location \
        -buffer_name eco_shift_delay_ -net_name eco_shift_net_
      incr cells
    }
    puts [format "eco: shift hold at %s %.1f ps, arrival %.1f ps later after %d delay cells" $name $slack \
      [expr {[earliest_arrival $pin] - $start}] $cells]
    incr total $cells
  }
  puts "eco: $total delay cells for shift hold"
  return $total
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
proc place_changed {block before} {
  set changed 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# WIRES
# Only nets on a new, resized or moved cell lose their wires, and the nets of a pin that the repair connected anew on
# a cell left in place. The setup repair swaps the inputs of commutative cells: route 14's ECO swapped A1 and A2 of
# one OAI21, whose two nets kept their wires on each other's pins and left both open. flow/eco_route.tcl routes them.
proc unroute_moved {block before changed} {
  set moved {}
  set connections {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [list [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]} {
      lappend moved $inst
      continue
    }
    set nets_before [lindex [dict get $before $name] 3]
    dict for {pin net_name} [pin_nets $inst] {
      set net_before [expr {[dict exists $nets_before $pin] ? [dict get $nets_before $pin] : ""}]
      if {$net_before ne $net_name} {
        lappend connections $name/$pin $net_before $net_name
      }
    }
  }
  set rerouted {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      dict set rerouted [$net getName] $net
    }
  }

  # A pin moved onto the net of a new buffer has both nets on the buffer, and needs nothing more.
  set rewired 0
  foreach {pin net_before net_name} $connections {
    set added {}
    foreach name [list $net_before $net_name] {
      if {$name eq "" || [dict exists $rerouted $name]} continue
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted $name $net
        lappend added $name
      }
    }
    if {[llength $added] > 0} {
      incr rewired
      puts "eco: $pin connected anew from [expr {$net_before eq "" ? "no net" : $net_before}] to\
        [expr {$net_name eq "" ? "no net" : $net_name}], [join $added " and "] to route"
    }
  }
  foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $rewired pins on cells left in place connected to nets that kept their wires"
  puts "eco: $changed new or resized cells, [llength $moved] placed anew, [dict size $rerouted] nets to route"
}

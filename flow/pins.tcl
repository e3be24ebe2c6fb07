# PINS
# Store ports run down the west edge in core order, port 0 at the north, each in its own eighth of the edge. The
# trace port leaves on the notch's two inner edges near the inner corner, and ring, clock, reset, test and scan pins
# sit on the south edge west of the macros.
set pin_length 0.4

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins spread evenly over an edge segment, with half a step left at each end. Each pin's centre sits on a track of its
# layer, since the detailed router cannot reach a pin between tracks on the notch's edges.
proc on_track {layer position vertical} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$vertical} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set dbu [expr {round($position * $::dbu)}]
  return [expr {double($origin + round(double($dbu - $origin) / $pitch) * $pitch) / $::dbu}]
}

proc spread {pins layer from to fixed vertical} {
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    set track [on_track $layer $position $vertical]
    if {$vertical} {
      place_pin -pin_name $pin -layer $layer -location [list $fixed $track] -pin_size [list $::pin_length 0.024]
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $track $fixed] -pin_size [list 0.024 $::pin_length]
    }
    set position [expr {$position + $step}]
  }
}

# WEST EDGE
set port_span [expr {$die_height / 8}]
for {set port 0} {$port < 8} {incr port} {
  set pins [concat st${port}_valid [bus st${port}_addr 40] [bus st${port}_data 64] [bus st${port}_be 8] \
    [bus st${port}_core 4]]
  set top [expr {$die_height - $port * $port_span}]
  spread [lreverse $pins] M4 [expr {$top - $port_span + 0.5}] [expr {$top - 0.5}] [expr {$pin_length / 2}] 1
}

# NOTCH EDGES
spread [lreverse [bus tr_data 64]] M4 [expr {$notch_y + 1.0}] [expr {$die_height - 1.0}] \
  [expr {$notch_x - $pin_length / 2}] 1
set notch_south_end [expr {$stacked > 0 ? min($die_width, $stack_start) - 1.0 : $die_width - 1.0}]
spread [concat tr_valid tr_ready [lrange [bus tr_data 128] 64 end]] M5 [expr {$notch_x + 1.0}] $notch_south_end \
  [expr {$notch_y - $pin_length / 2}] 0

# SOUTH EDGE
set pins [concat [bus scan_in 16] ring_in_frame [bus ring_in_data 8] rst_n ring_rst_n clk ring_clk test_mode scan_en \
  ring_out_frame [bus ring_out_data 8] [bus scan_out 16]]
spread $pins M5 1.0 [expr {$macro_west_edge - 1.0}] [expr {$pin_length / 2}] 0

# MACRO PAIRS
# All pins of a register file lie on its west edge (M4). Two macros stand face to face, the left one mirrored, around
# a channel into which both pin edges look. Pairs stand back to back along the north edge of the northwest arm
# (banks 0 and 1) and the south edge (banks 2 to 7), and every channel opens toward the logic. Macros stay upright,
# since the FinFET cells of the kit allow no quarter turn.
set channel 7.02
set macro_west_edge [expr {$margin + 40.0}]
set notch_keepout 20.0
set macro_row_halo_x [expr {$channel / 2 + 0.054}]
set macro_row_halo_y 1.35
# place_macro puts a macro's origin on the 48 nm M4 track grid. Stacked macros keep 3.84 um between them, which
# leaves four rows between the row halos. The lower pair's clock buffers stand there beside their pins, where
# the blocked channel had pushed them 20 um away (300 ps of clock slew at SS).
set macro_y_grid 0.048
set stack_gap 3.84

set macros [dict create]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_bank\[?([0-7])\]?\W.*u_(lvt|sq_lo|sq_hi)\W} [$inst getName] -> bank role]} {
    error "macros: [$inst getName] is no bank register file"
  }
  dict set macros $bank $role $inst
  incr macro_count
}
if {[dict size $macros] != 8 || $macro_count != 24} {
  error "macros: expected three register files in each of eight banks, found $macro_count"
}

proc bank_pairs {macros first second} {
  set a [dict get $macros $first]
  set b [dict get $macros $second]
  return [list [list [dict get $a lvt] [dict get $a sq_lo]] \
               [list [dict get $a sq_hi] [dict get $b sq_hi]] \
               [list [dict get $b sq_lo] [dict get $b lvt]]]
}

proc macro_size {inst dbu} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set macro_width [lindex [macro_size [lindex [bank_pairs $macros 0 1] 0 0] $dbu] 0]
set pair_width [expr {2 * $macro_width + $channel}]

# FRONTAGE
set north_pairs [bank_pairs $macros 0 1]
set south_pairs [concat [bank_pairs $macros 2 3] [bank_pairs $macros 4 5] [bank_pairs $macros 6 7]]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set north_frontage [expr {$notch_x - $margin - $notch_keepout - $macro_west_edge}]
set south_frontage [expr {$core_right - $macro_west_edge}]
set north_need [expr {[llength $north_pairs] * $pair_width}]
set south_need [expr {[llength $south_pairs] * $pair_width}]
puts [format "frontage: pair %.2f um, north %.1f of %.1f um, south %.1f of %.1f um" \
  $pair_width $north_need $north_frontage $south_need $south_frontage]
if {$north_need > $north_frontage} {
  error "macros: banks 0 and 1 do not fit along the north edge"
}

# Pairs that the south edge cannot hold stand on top of its easternmost pairs in the southeast arm, so each
# stacked channel runs on through the upper pair and opens north.
set south_row [llength $south_pairs]
while {$south_row * $pair_width > $south_frontage} {
  incr south_row -1
}
set stacked [expr {[llength $south_pairs] - $south_row}]
if {$stacked > $south_row} {
  error "macros: the south edge holds too few pairs to stack the rest"
}
set south_start [expr {$core_right - $south_row * $pair_width}]
set stack_start [expr {$core_right - $stacked * $pair_width}]
if {$stacked > 0 && $stack_start < $notch_x - $margin} {
  error "macros: the second row does not fit into the southeast arm"
}
puts "frontage: $south_row pairs along the south edge, $stacked stacked in the southeast arm"

# The left macro of a pair is mirrored (MY, or R180 on the north edge) so that its pins face the channel.
set channel_boxes {}
proc place_pair {pair x left_y right_y north dbu} {
  lassign $pair left right
  lassign [macro_size $left $dbu] width left_height
  lassign [macro_size $right $dbu] width right_height
  set right_x [expr {$x + $width + $::channel}]
  place_macro -macro_name [$left getName] -location [list $x $left_y] -orientation [expr {$north ? "R180" : "MY"}]
  place_macro -macro_name [$right getName] -location [list $right_x $right_y] -orientation [expr {$north ? "MX" : "R0"}]
  set left_top [expr {$left_y + $left_height}]
  set right_top [expr {$right_y + $right_height}]
  lappend ::channel_boxes [list [expr {$x + $width}] [expr {max($left_y, $right_y)}] $right_x [expr {min($left_top, $right_top)}]]
  return [list $left_top $right_top]
}

set x $macro_west_edge
foreach pair $north_pairs {
  lassign $pair left right
  set left_y [expr {$core_top - [lindex [macro_size $left $dbu] 1]}]
  set right_y [expr {$core_top - [lindex [macro_size $right $dbu] 1]}]
  place_pair $pair $x $left_y $right_y 1 $dbu
  set x [expr {$x + $pair_width}]
}

set tops {}
for {set i 0} {$i < $south_row} {incr i} {
  set x [expr {$south_start + $i * $pair_width}]
  lappend tops [place_pair [lindex $south_pairs $i] $x $margin $margin 0 $dbu]
}
for {set j 0} {$j < $stacked} {incr j} {
  set below [expr {$south_row - $stacked + $j}]
  set x [expr {$south_start + $below * $pair_width}]
  lassign [lindex $tops $below] left_top right_top
  set left_y [expr {ceil($left_top / $macro_y_grid) * $macro_y_grid + $stack_gap}]
  set right_y [expr {ceil($right_top / $macro_y_grid) * $macro_y_grid + $stack_gap}]
  place_pair [lindex $south_pairs [expr {$south_row + $j}]] $x $left_y $right_y 0 $dbu
}

# CHANNELS
# A hard blockage keeps cells out of the part of each channel that both macros enclose, which is left to the pins'
# wires. Their buffers stand at its mouth. The row halo clears the rest of the channel beside the taller macro.
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

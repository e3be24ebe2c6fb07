source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $design

source scripts/scan_swap.tcl

# OUTLINE
# The die is an L: a bounding box of 1.3:1 whose northeast corner, a third of the width and 40% of the height, is left
# to the trace encoder. Cells (scan flops included) and macros fill 52% of the L-shaped core, which stands 1.08 um
# inside the die on every edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization 0.52
set aspect 1.3
set notch_width_share [expr {1.0 / 3}]
set notch_height_share 0.4
set margin 1.08

# The core L, (aspect * H - 2 m) (H - 2 m) - notch, is a quadratic in the die height H.
set square_term [expr {$aspect * (1.0 - $notch_width_share * $notch_height_share)}]
set linear_term [expr {-2.0 * $margin * ($aspect + 1.0)}]
set constant_term [expr {4.0 * $margin * $margin - $cell_area / $utilization}]
set die_height [expr {(-$linear_term + sqrt($linear_term ** 2 - 4.0 * $square_term * $constant_term)) \
  / (2.0 * $square_term)}]
set die_width [expr {$aspect * $die_height}]

# Five rows of 0.27 um and three sites of 0.054 um keep every edge of the core, the notch's too, on the row grid.
set die_height [expr {ceil($die_height / 1.35) * 1.35}]
set die_width [expr {ceil($die_width / 0.162) * 0.162}]
set notch_x [expr {$die_width * (1.0 - $notch_width_share)}]
set notch_y [expr {$die_height * (1.0 - $notch_height_share)}]

proc l_outline {width height notch_x notch_y inset} {
  set right [expr {$width - $inset}]
  set top [expr {$height - $inset}]
  set inner_x [expr {$notch_x - $inset}]
  set inner_y [expr {$notch_y - $inset}]
  return [list $inset $inset $right $inset $right $inner_y $inner_x $inner_y $inner_x $top $inset $top]
}
initialize_floorplan -site $site \
  -die_area [l_outline $die_width $die_height $notch_x $notch_y 0] \
  -core_area [l_outline $die_width $die_height $notch_x $notch_y $margin]
source $platform/openRoad/make_tracks.tcl

# NOTCH
# The notch lies outside the polygonal die, but the global placer and router grid the bounding box. A hard placement
# blockage and obstructions on every metal keep both out of it. The obstructions stand 0.2 um off the notch edges,
# so that the trace pins on those edges keep their spacing.
proc notch_box {inset} {
  return [list [expr {round(($::notch_x + $inset) * $::dbu)}] [expr {round(($::notch_y + $inset) * $::dbu)}] \
    [expr {round($::die_width * $::dbu)}] [expr {round($::die_height * $::dbu)}]]
}
odb::dbBlockage_create $block {*}[notch_box 0]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[notch_box 0.2]
}

set core_l_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
  - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "outline: die %.3f x %.3f um, notch x > %.3f um and y > %.3f um, core L %.1f um2" \
  $die_width $die_height $notch_x $notch_y $core_l_area]
puts [format "outline: cells and macros %.1f um2, utilization over the L %.1f%%" \
  $cell_area [expr {100.0 * $cell_area / $core_l_area}]]

# MACROS, PINS, TAPS, POWER
source flow/macros.tcl
source flow/pins.tcl

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

source flow/power.tcl

# TIE CELLS
# Constant inputs of the register files (read enable, write mask) get a tie cell each beside their pin.
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L

write_db $build/2_floorplan.odb

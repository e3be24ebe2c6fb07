source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $design

source scripts/scan_swap.tcl

# OUTLINE
# The die is an L: a bounding box of 1.3:1 whose northeast corner, a third of the width and 40% of the height, is left
# to the trace encoder. The outline was fixed at RTL freeze, where the cells (scan flops included) and macros filled
# 52% of the L-shaped core, and it no longer follows the netlist. The core stands 1.08 um inside the die on every
# edge, and every edge lies on the row grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set margin 1.08
set die_width 236.034
set die_height 182.250
set notch_x 157.356
set notch_y 109.350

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

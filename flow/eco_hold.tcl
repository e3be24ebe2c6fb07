source flow/setup.tcl
source flow/eco_cells.tcl

set routed $::env(ROUTED)
set eco $::env(ECO)
read_db $build/$routed.odb
source flow/net_names.tcl
load_parasitics_estimate $platform
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# ROUTED PARASITICS
# The ECO judges hold on placement estimates for the nets that it changes, and their routes can come out faster. In
# route 12 a scan input that the ECO's setup repair had given a buffer passed the ECO at +8.0 ps and held at +2.8 ps
# at FF once routed. This stage reads the extracted wires of the database before it and delays every endpoint that is
# still short of the ECO's margin, with no other repair, so that only a few short nets are routed anew. The SPEF is
# read before and after the constraints, as in flow/eco.tcl.
foreach corner $corners {
  read_spef -corner $corner $build/$routed.spef
}
set ::clock_tree_built 1
read_flow_constraints
foreach corner $corners {
  read_spef -corner $corner $build/$routed.spef
}
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_tns

set shift_targets [read_shift_targets $build/${eco}_shift.txt]
puts "eco: [dict size $shift_targets] endpoints short of shift hold"
set before [cell_states $block]

# DELAY CELLS
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L}]
set hold_margin 8
set scan_hold_margin 25
set cells [delay_hold_endpoints $hold_margin $hold_margin $scan_hold_margin]
# Each round gives an endpoint up to three delay cells. A register whose next-state logic a functional ECO replaced
# can start 40 ps short in shift, more than three cells make up, so a second round takes up what the first left.
incr cells [delay_shift_endpoints $shift_targets $hold_margin]
incr cells [delay_shift_endpoints $shift_targets $hold_margin]
report_worst_slack -max
report_worst_slack -min
report_tns

# The routed database goes on unchanged when no endpoint needs a cell, and the stage routes nothing.
if {$cells == 0} {
  write_db $build/$eco.odb
  exit
}

set changed [place_changed $block $before]
unroute_moved $block $before $changed
write_db $build/${eco}_placed.odb

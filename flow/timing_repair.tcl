source flow/setup.tcl

read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_flow_constraints
load_parasitics_estimate $platform
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, with a small hold margin for the extracted wires.
# The kit's hold buffers (HB*xp67) are freed for hold repair alone: the register files want 50 ps of hold on every
# input, which took two to three plain buffers a pin.
repair_timing -setup -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 25} message]} {
  puts "timing repair: hold repair stopped early: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $build/4_2_repair.odb

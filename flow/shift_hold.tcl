source flow/setup.tcl

read_db $build/4_2_repair.odb
set ::clock_tree_built 1
read_sdc constraints/dtf_shift.sdc

# SCAN ENABLE
# OpenSTA passes no rising clock edge through an ICG whose SE is held at 1, which would leave every gated register
# untimed here. The scan enable is held at the scan flops alone, and the clock gates' SE pins stay free.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
load_parasitics_estimate $platform
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
report_worst_slack -min

# SCAN SHIFT HOLD
# In scan shift the ring domain runs on clk through the test clock mux, so the hops of a chain between the two trees
# and the paths between the ring and core domains get hold checks that function mode does not make.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10} message]} {
  puts "shift hold: hold repair stopped early: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_worst_slack -max

global_connect
write_db $build/4_cts.odb

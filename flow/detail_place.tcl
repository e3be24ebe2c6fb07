source flow/setup.tcl

read_db $build/3_global.odb
read_flow_constraints
load_parasitics_estimate $platform
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SETUP REPAIR
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# New buffers and resized cells join the supply nets.
global_connect
write_db $build/3_place.odb
write_verilog $build/3_place.v

source flow/setup.tcl

read_db $build/2_floorplan.odb
read_flow_constraints
load_parasitics_estimate $platform
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL PLACEMENT
# The mapper's buffers are removed, and the resizer buffers again from placed positions.
remove_buffers
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source scripts/scan_stitch.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
estimate_parasitics -placement

# LEGALIZATION
# The global placer lets port buffers spill a micron or two across the notch edges, toward their pins. Legal rows
# bring them back into the L, so that the checks of this stage judge a legal placement.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# New buffers and resized cells join the supply nets.
global_connect
write_db $build/3_global.odb

source flow/setup.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_flow_constraints
load_parasitics_estimate $platform
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
# Pin access is searched again, since the repair after global routing added cells.
file mkdir $build/reports
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter $route_iterations \
  -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $build/reports/5_2_antennas.log

write_db $build/5_2_route.odb

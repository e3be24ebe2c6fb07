source flow/setup.tcl

set routed $::env(ROUTED)
read_db $build/$routed.odb
source flow/net_names.tcl

# SHIFT HOLD ON THE ROUTED WIRES
# The ECO repairs function mode, in which the crossings between the core and ring domains carry no hold check. Scan
# shift puts the ring domain on clk and times them. This session reads the extracted wires under the shift
# constraints and lists each endpoint short of the ECO's hold margin with its slack, and the ECO stage that follows
# delays it.
# The SPEF is read before and after the constraints, as in flow/eco.tcl.
foreach corner $corners {
  read_spef -corner $corner $build/$routed.spef
}
set ::clock_tree_built 1
read_sdc constraints/dtf_shift.sdc
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
foreach corner $corners {
  read_spef -corner $corner $build/$routed.spef
}
report_worst_slack -min

set hold_margin 8
set path_limit 100000
set paths [find_timing_paths -path_delay min -group_path_count $path_limit -endpoint_path_count 1 -slack_max $hold_margin]
if {[llength $paths] >= $path_limit} {
  error "eco shift: $path_limit endpoints or more under the margin, beyond what this list takes"
}
set channel [open $build/$::env(ECO)_shift.txt w]
set short 0
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} continue
  puts $channel "[get_full_name $pin] [get_property $path slack]"
  incr short
}
close $channel
puts "eco shift: $short endpoints under $hold_margin ps of shift hold on the routed wires"
foreach path [lrange $paths 0 9] {
  puts [format "eco shift: hold at %s %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

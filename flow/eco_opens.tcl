# OPEN PINS
# The routed block is extracted in this session, after it has been written, since extraction reorders the wires.
# A signal net whose driver the extraction leaves without parasitics, or only partly annotated, has a pin that no
# wire of the net reaches. open_nets holds those nets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${eco}_opens.spef
read_spef $build/${eco}_opens.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "eco opens: no annotation report"
}
set open_nets {}
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    set pin [[sta::top_instance] find_pin $pin_name]
  }
  if {$pin eq "NULL"} {
    error "eco opens: unannotated driver $pin_name is not in the design"
  }
  set net [sta::sta_to_db_net [$pin net]]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {$net ni $open_nets} {
    lappend open_nets $net
  }
}
puts "eco opens: $unannotated drivers without parasitics, $partial partly annotated, [llength $open_nets] nets with\
  an open pin: [join [lmap net $open_nets {$net getName}] {, }]"
file delete $build/${eco}_opens.spef

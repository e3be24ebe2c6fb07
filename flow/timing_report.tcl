source flow/setup.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
read_db $build/$stage.odb
read_sdc constraints/dtf_$mode.sdc
load_parasitics_estimate $platform
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
set report $build/reports/${stage}_$mode
file mkdir $build/reports
check_setup -verbose > $report.check_setup
report_worst_slack -max > $report.summary
report_tns -max >> $report.summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary >> $report.summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report.paths
set file [open $report.summary r]
puts [read $file]
close $file

name,figure,value
dtf,bench_bist_cycles,1420
dtf,bench_emit_per_kcycle,1000
dtf,bench_intake_per_kcycle,8000
dtf,cell_area_um2,13440.6
dtf,core_area_um2,42118.4
dtf,die_area_um2,43017.2
dtf,excepted_endpoints,2084
dtf,exceptions,11
dtf,hold_slack_ns,0.008002
dtf,max_delays_ns,15.941
dtf,period_ns,0.941
dtf,power_mw,197.964
dtf,setup_slack_ns,0.010149
dtf,synth_cells,88178
dtf,timed_endpoints,107121
dtf,wire_length_um,897273

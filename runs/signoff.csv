name,figure,value
dtf,bench_bist_cycles,1420
dtf,bench_emit_per_kcycle,1000
dtf,bench_intake_per_kcycle,8000
dtf,cell_area_um2,13455
dtf,core_area_um2,42118.4
dtf,die_area_um2,43017.2
dtf,excepted_endpoints,2068
dtf,exceptions,11
dtf,hold_slack_ns,0.004104
dtf,max_delays_ns,15.941
dtf,period_ns,0.941
dtf,power_mw,197.876
dtf,setup_slack_ns,0.007207
dtf,synth_cells,87919
dtf,timed_endpoints,107109
dtf,wire_length_um,903715

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
if {$ring_clock eq "ring_clk"} {
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
}
set ring_period [get_property [get_clocks $ring_clock] period]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode is static in each mode: it selects ring_clk for the ring domain in function and BIST, and clk in
# scan shift.
set_case_analysis $test_mode_value [get_ports test_mode]
# scan_en is static in each mode: low in function and BIST, high in scan shift.
set_case_analysis $scan_enable_value [get_ports scan_en]
if {$ring_clock eq "ring_clk"} {
  # The test clock input of the ring clock mux is off outside scan shift. Case analysis alone leaves the ring
  # registers with both clocks in check_setup.
  set_disable_timing -from B1 -to Y [get_cells u_clock_mux.u_mux]
}

# BOUNDARY ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so their cell delays get twice the standard cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# PORT BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival $ring_clock]

# STORE PORTS
set_input_delay {*}$core_reference -max 500 [get_ports st*]
set_input_delay {*}$core_reference -min 0 [get_ports st*]

# TRACE PORT
set_input_delay {*}$core_reference -max 350 [get_ports tr_ready]
set_input_delay {*}$core_reference -min 0 [get_ports tr_ready]
set_output_delay {*}$core_reference -max 350 [get_ports {tr_valid tr_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {tr_valid tr_data[*]}]

# RING PORTS
set_input_delay {*}$ring_reference -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# SCAN PORTS
set_input_delay {*}$core_reference -max [expr {0.5 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max [expr {0.5 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock $ring_clock 0 [get_ports ring_rst_n]
# rst_n is asynchronous and enters a two-flop synchronizer of the core domain, so its wire is bounded to one core
# period without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters a two-flop synchronizer of the ring domain, so its wire is bounded to one
# ring period without a hold check.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING AND CORE CROSSINGS
if {$ring_clock eq "ring_clk"} {
  # ring_clk and clk are asynchronous. Every crossing ends in a synchronizer or in a register loaded under a synchronized
  # request, so each direction is bounded to one core period without a hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

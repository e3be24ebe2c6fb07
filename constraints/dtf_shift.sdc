set core_period 10000
set ring_clock clk
set test_mode_value 1
set scan_enable_value 1

source constraints/dtf_common.sdc

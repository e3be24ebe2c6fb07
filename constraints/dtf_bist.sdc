set core_period 941
set ring_clock ring_clk
set test_mode_value 0
set scan_enable_value 0

source constraints/dtf_common.sdc

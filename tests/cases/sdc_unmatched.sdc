# Function constraints plus a delay on a store port that does not exist: the constraint check must refuse it.
source constraints/dtf_func.sdc
set_input_delay -clock clk -max 500 [get_ports st8_valid]

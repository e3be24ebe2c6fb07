# Function constraints without the budget of tr_valid: the constraint check must find the output unconstrained.
source constraints/dtf_func.sdc
unset_output_delay -clock clk [get_ports tr_valid]

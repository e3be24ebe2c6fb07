source flow/setup.tcl

read_db $build/$::env(ROUTED).odb
set block [ord::get_db_block]

source flow/net_names.tcl

# FILL
# Every gap in every row gets a filler, so that wells and rails run on without a break. Each threshold flavor
# needs fillers of its own implant.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

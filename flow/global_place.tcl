# First global placement, which gives the scan chains their order

source flow/load.tcl

set cse_core_period 8.138
read_sdc constraints/cse_func.sdc
set_dont_use $dont_use_cells

# The buffers of synthesis were chosen before cells had places. Repair
# builds them anew on the placement, with shorter wires.
remove_buffers

global_placement -density $place_density -random_seed $place_seed

write_db $::env(STAGE_OUT)

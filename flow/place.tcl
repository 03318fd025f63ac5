# Placement with the stitched chains, design repair and legalization

source flow/load.tcl

set cse_core_period 8.138
read_sdc constraints/cse_func.sdc
set_dont_use $dont_use_cells

# The synchronized resets' own buffer trees, where the implementation plans
# them. Placement then moves their buffers, and repair leaves them alone.
if {$reset_tree eq "planned"} {
    source flow/reset_tree.tcl
}

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Repair. scan_en and test_mode are held by case analysis here, and their
# nets still need their buffer trees.
estimate_parasitics -placement
repair_design -case_ports

source flow/spares.tcl

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

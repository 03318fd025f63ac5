# Global and detailed routing, antenna repair and fill

source flow/load_modes.tcl

set ::clock_tree_built 1
set cse_core_period 8.138
foreach mode {func shift capture} {
    add_mode $mode
}
set_dont_use $dont_use_cells

# Global route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_OUT)

estimate_parasitics -global_routing
puts "global route"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Hold again on the global routes. Placement estimates left the long scan
# input wires short of hold at the fast corner.
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route after hold repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antennas on the global routes, diodes placed and legalized
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# A trial of the floorplan ends here, before the long detailed route
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
    write_db $::env(STAGE_OUT)
    exit
}

# Fill before detailed routing, so that the router sees every cell
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $::env(DRC_OUT) -verbose 1
check_antennas -report_file $::env(ANTENNA_OUT)

write_db $::env(STAGE_OUT)

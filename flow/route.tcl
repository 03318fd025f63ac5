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

# Slew and capacitance again on the global routes, where the implementation
# asks for it, and setup after them, then hold. Placement estimates left the long scan input
# wires short of hold at the fast corner.
if {$route_repair_design} {
    # scan_en is a constant in every mode, so repair would take its tree
    # for constant nets and leave it alone. Sign-off still holds its pins to
    # the slew limit in every mode, so the repair runs with scan_en free.
    foreach mode {func shift capture} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    repair_design -case_ports {*}$repair_design_options
    foreach {mode value} {func 0 shift 1 capture 0} {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
    }
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
}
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

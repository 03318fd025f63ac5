# Abstract, netlists and constraints as timed, from the routed block at the
# slow corner

source flow/config.tcl
set_thread_count $flow_threads

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF_IN)

set ::clock_tree_built 1
set cse_core_period $::env(VIEW_PERIOD)
foreach sdc $::env(VIEW_SDCS) {
    read_sdc $sdc
}

set views $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $views/cse_top_raw.lef
write_sdc $views/cse_top.sdc
write_verilog $views/cse_top.v
write_verilog -include_pwr_gnd $views/cse_top_pg.v

# Hand-off views of the routed block at one corner: timing model, and at the
# slow corner also the abstract and the constraints as timed on the tree

source flow/config.tcl
set_thread_count $flow_threads

# One corner a session, so that each model holds its own corner's delays
set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc constraints/cse_func.sdc
read_spef $::env(SPEF_IN)

set views $::env(VIEWS_DIR)
write_timing_model -library_name cse_top_$corner $views/cse_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cse_top.lef
    write_sdc $views/cse_top.sdc
}

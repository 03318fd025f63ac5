# Timing model of the routed block at one corner

source flow/config.tcl
set_thread_count $flow_threads

# Only this corner's libraries are loaded. With several corners in one
# session the fast model would carry the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF_IN)

# The constraints come without their port drivers, because a model writer
# can count the driving cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)

write_timing_model -library_name cse_top_$corner -cell_name cse_top $::env(MODEL_OUT)

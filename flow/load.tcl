# Open the database of an earlier stage with the slow libraries

source flow/config.tcl
set_thread_count $flow_threads

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
source $layer_rc

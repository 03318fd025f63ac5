# Open the database of an earlier stage at the slow and fast corners

source flow/config.tcl
set_thread_count $flow_threads

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
source $layer_rc

# Each mode is timed at both corners, as sign-off times it. Scenes come
# before the constraints, so that port budgets find the tree's registers.
proc add_mode {mode} {
    global slow_libs fast_libs
    set_mode $mode
    foreach corner {slow fast} {
        set libs [lmap file [set ${corner}_libs] {get_name [get_libs -quiet [file rootname [file tail $file]]]}]
        define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
    read_sdc -mode $mode constraints/cse_$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

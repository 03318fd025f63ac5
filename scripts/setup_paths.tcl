# Worst setup endpoints of one mode and corner of a sign-off run, from the
# run's own layout, parasitics and applied constraints

set run $::env(SIGNOFF_DIR)
set here $run/timing/$::env(PATHS_MODE)/$::env(PATHS_CORNER)
set count $::env(PATHS_COUNT)

# Inputs as the run's timing script names them
set script [read [open $here/sta.tcl]]
foreach {key pattern} {libs {set ::so::libs \[list ([^\]]*)\]} odb {set ::so::odb "([^"]+)"} spef {set ::so::spef "([^"]+)"}
                       helper {set ::so::helper "([^"]+)"}} {
    if {![regexp $pattern $script -> value]} {
        error "setup-paths FAILED: no $key in $here/sta.tcl"
    }
    set inputs($key) [string map {\" ""} $value]
}
suppress_message STA 1212
foreach lib $inputs(libs) {
    read_liberty $lib
}
read_db $inputs(odb)
# The constraints' port budgets follow the tree (-reference_pin), which the
# sign-off command's own helper adds to the timer. The run wrote its
# constraints in fF.
source $inputs(helper)
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $here/effective.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Parasitics after the constraints, in the run's order
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $inputs(spef)] 1]
read_spef $inputs(spef)
sta::set_path_divider /

# The run's endpoint slacks, worst first
set ends {}
set facts [open $here/sta.tsv]
while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max"} {
        lappend ends [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 2]]
    }
}
close $facts
if {[llength $ends] < $count} {
    error "setup-paths FAILED: $here/sta.tsv has [llength $ends] setup endpoints"
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]

# Each endpoint's worst path, checked against the run's slack
set out [open $::env(PATHS_OUT) w]
puts $out [join {mode corner check slack run_slack start end depth launch_clock launch_arrival capture_clock capture_arrival period} \t]
foreach end $ends {
    lassign $end run_slack pin check
    set target [get_pins -quiet $pin]
    if {![llength $target]} {
        set target [get_ports -quiet $pin]
    }
    if {![llength $target]} {
        error "setup-paths FAILED: no pin or port $pin"
    }
    set path_ends [sta::find_timing_paths -to $target -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] != 1} {
        error "setup-paths FAILED: [llength $path_ends] paths to $pin"
    }
    set path_end [lindex $path_ends 0]
    set slack [expr {[$path_end slack] * 1e9}]
    if {abs($slack - $run_slack) > 0.001} {
        error "setup-paths FAILED: $pin has slack $slack here and $run_slack in the run"
    }

    set capture [$path_end target_clk_delay]
    set launch_clock [sta::get_name [sta::get_property $path_end startpoint_clock]]
    set capture_clock [sta::get_name [$path_end target_clk]]
    set period [[$path_end target_clk] period]

    # Depth counts the cells between the launch register (or input port) and
    # the endpoint. The path's pins run from the endpoint back to the clock.
    # A pin's arrival query frees the path ends, so it comes last.
    set pins [[$path_end path] pins]
    set depth 0
    set start ""
    set launch ""
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set path_pin [lindex $pins $index]
        if {[$path_pin is_top_level_port]} {
            set start $path_pin
            break
        }
        if {[sta::pin_direction $path_pin] ne "output"} {
            continue
        }
        set next [lindex $pins [expr {$index + 1}]]
        if {$next ne "" && [get_property $next is_register_clock]
            && [sta::get_full_name [$next instance]] eq [sta::get_full_name [$path_pin instance]]} {
            set start $path_pin
            set launch [get_property $next arrival_max_rise]
            break
        }
        incr depth
    }
    if {$start eq ""} {
        error "setup-paths FAILED: no start found on the path to $pin"
    }
    puts $out [join [list $::env(PATHS_MODE) $::env(PATHS_CORNER) $check [format %.3f $slack] $run_slack \
        [sta::get_full_name $start] $pin $depth $launch_clock [expr {$launch eq "" ? "-" : [format %.3f [string trim $launch]]}] \
        $capture_clock [format %.3f [expr {$capture * 1e9}]] [format %.3f [expr {$period * 1e9}]]] \t]
}
close $out

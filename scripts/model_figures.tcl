# Port timing at one corner, of the routed block or of its timing model
# standing alone under a top that passes every port through

if {[info exists ::env(MODEL_LIB)]} {
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(MODEL_WRAPPER)
    link_design model_top
} else {
    source flow/config.tcl
    set_thread_count $flow_threads
    foreach lib [set $::env(MODEL_CORNER)_libs] {
        read_liberty $lib
    }
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(MODEL_DEF)
    read_spef $::env(MODEL_SPEF)
}

# The port delays are replaced below, and OpenSTA cannot replace one that
# names a reference pin, so the constraints are read as before the tree.
set ::clock_tree_built 0
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# A model arc counts from the clock port with no uncertainty, which the chip
# adds. The bounds that the constraints put on the resets and scan ports are
# taken out, because a Liberty arc has no place for them and the model times
# those ports as clocked ones.
set_clock_uncertainty 0 [all_clocks]
unset_path_exceptions -setup -from [all_inputs]
unset_path_exceptions -setup -to [all_outputs]

# Data ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

# One line a figure: kind, port, clock, edge at the port, value in ns.
# Setup is the period less the slack from an input delay of zero, and hold
# the negative slack. Late and early are the arrivals at an output.
set figures [open $::env(FIGURES_OUT) w]
set count 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock [all_outputs]

    foreach port $data_inputs {
        set port_name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {kind delay} {setup max hold min} {
                set path [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
                if {[llength $path] == 0} {
                    continue
                }
                set slack [get_property $path slack]
                set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
                puts $figures [format "%s %s %s %s %.5f" $kind $port_name $clock_name $edge $value]
                incr count
            }
        }
    }

    foreach port [all_outputs] {
        set port_name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {kind delay} {late max early min} {
                set path [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
                if {[llength $path] == 0} {
                    continue
                }
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                puts $figures [format "%s %s %s %s %.5f" $kind $port_name $clock_name $edge $arrival]
                incr count
            }
        }
    }
}
puts $figures "figures $count"
close $figures
puts "$count figures"

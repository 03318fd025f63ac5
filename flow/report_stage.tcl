# Timing of a stage after the tree, in every mode at both corners

source flow/load_modes.tcl

set ::clock_tree_built 1
set cse_core_period $::env(CORE_PERIOD)
foreach mode {func shift capture} {
    add_mode $mode
}

switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        set_routing_layers -signal $signal_layers
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $rcx_rules
        set spef [file rootname $::env(STAGE_IN)].spef
        write_spef $spef
        read_spef $spef
    }
}

# Late rise arrival at a pin in one scene
proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# How much earlier A_CLK arrives than the mean of the flops that drive the macro
proc lead {macro inputs scene} {
    set flops {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_name $pin] eq "CLK"} {
            lappend flops [arrival $pin $scene]
        }
    }
    set flops [lsearch -all -inline -not -exact $flops ""]
    format %.3f [expr {[tcl::mathop::+ {*}$flops] / [llength $flops] - [arrival [get_pins $macro/A_CLK] $scene]}]
}

proc worst {ends} {
    if {![llength $ends]} {
        return "-"
    }
    format %.3f [get_property [lindex $ends 0] slack]
}

puts "core_clk period $cse_core_period ns, parasitics $::env(PARASITICS)"
puts [format "%-14s %9s %9s" scene setup hold]
foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "%-14s %9s %9s" $name \
        [worst [find_timing_paths -path_delay max -scenes $name -sort_by_slack -group_path_count 1]] \
        [worst [find_timing_paths -path_delay min -scenes $name -sort_by_slack -group_path_count 1]]]
}

# SRAM clock lead, inputs for hold and read data for setup, macro by macro
puts [format "%-34s %10s %10s %10s %10s %10s %10s" macro "lead slow" "lead fast" "hold slow" "hold fast" "dout slow" "dout fast"]
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne $sram_master} {
        continue
    }
    set name [get_full_name $inst]
    set inputs [get_pins "$name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN"]
    set outputs [get_pins $name/A_DOUT*]
    puts [format "%-34s %10s %10s %10s %10s %10s %10s" $name \
        [lead $name $inputs func_slow] [lead $name $inputs func_fast] \
        [worst [find_timing_paths -to $inputs -path_delay min -scenes func_slow -sort_by_slack]] \
        [worst [find_timing_paths -to $inputs -path_delay min -scenes func_fast -sort_by_slack]] \
        [worst [find_timing_paths -through $outputs -path_delay max -scenes func_slow -sort_by_slack]] \
        [worst [find_timing_paths -through $outputs -path_delay max -scenes func_fast -sort_by_slack]]]
}

report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -scenes func_slow -digits 3
report_checks -path_delay max -scenes func_slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes func_slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -scenes func_fast -group_path_count 10 -endpoint_path_count 1 -format end

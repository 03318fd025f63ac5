# Depth, insertion delay and recovery and removal slack of the synchronized resets

source flow/config.tcl

set corner $::env(RESET_CORNER)
if {$corner ni {slow fast}} {
    error "unknown corner $corner"
}
set layout $::env(RESET_ODB)
set spef $::env(RESET_SPEF)
foreach file [list $layout $spef] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# Layout at one corner
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $layout
set cse_core_period [expr {[info exists ::env(RESET_PERIOD)] && $::env(RESET_PERIOD) ne "" ? $::env(RESET_PERIOD) : 8.138}]
read_sdc constraints/cse_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Recovery and removal are the only checks on the reset pins
set ::sta_recovery_removal_checks_enabled 1

# An open output, such as a spare cell's, drives no net and has nothing
# to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed pins partial]} {
    error "cannot read the parasitic annotation report"
}
set missing 0
foreach pin [split [string trim $pins] "\n"] {
    set pin [string trim $pin]
    if {$pin eq ""} {
        continue
    }
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
        incr missing
    }
}
if {$missing + $partial > 0} {
    error "$missing drivers without and $partial with partial parasitics from $spef"
}

# Buffers (0) and inverters (1) by library cell, registers and their
# reset pins
set repeaters {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer]} {
        dict set repeaters [get_name $cell] 0
    } elseif {[get_property $cell is_inverter]} {
        dict set repeaters [get_name $cell] 1
    }
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set reset_pins {}
foreach pin [all_registers -async_pins] {
    dict set reset_pins [get_full_name $pin] 1
}

# Loads of a driver through its buffers and inverters, each as {pin depth
# inverted}, and the number of those buffers and inverters
proc distribution {driver} {
    global repeaters
    set loads {}
    set buffers 0
    set pending [list [list $driver 0 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item output depth inverted
        foreach net [get_nets -quiet -of_objects $output] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set instance [$load instance]
                set cell [get_property $instance ref_name]
                if {[dict exists $repeaters $cell]} {
                    incr buffers
                    foreach next [get_pins -of_objects $instance -filter "direction == output"] {
                        lappend pending [list $next [expr {$depth + 1}] [expr {$inverted ^ [dict get $repeaters $cell]}]]
                    }
                } else {
                    lappend loads [list $load $depth $inverted]
                }
            }
            foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
                lappend loads [list $port $depth $inverted]
            }
        }
    }
    list $loads $buffers
}

# The reset nets, as the planned tree finds them: from stage3's Q through
# at most three logic cells to a net with more than eight loads. Repair
# has put buffers into these nets since, so buffers and inverters are
# looked through and their loads counted.
set reset_fanout 8
set synchronizers {u_core_reset_sync u_rf_reset_sync}
set reset_nets {}
foreach root $synchronizers {
    set last [get_cells -quiet ${root}.stage3*]
    if {[llength $last] != 1} {
        error "[llength $last] last stages match ${root}.stage3"
    }
    set q [get_pins -of_objects $last -filter "lib_pin_name == Q"]
    if {[llength $q] != 1} {
        error "no Q pin on [get_full_name $last]"
    }
    set found 0
    set seen {}
    set frontier [list $q]
    for {set step 0} {$step <= 3} {incr step} {
        set next {}
        foreach output $frontier {
            lassign [distribution $output] loads buffers
            if {$step > 0 && [llength $loads] > $reset_fanout} {
                lappend reset_nets [list $root $q $output $loads $buffers]
                incr found
                continue
            }
            foreach item $loads {
                set load [lindex $item 0]
                if {[get_property $load is_port]} {
                    continue
                }
                set instance [$load instance]
                set name [get_full_name $instance]
                if {[dict exists $registers $name] || [dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                lappend next {*}[get_pins -of_objects $instance -filter "direction == output"]
            }
        }
        set frontier $next
    }
    if {$found == 0} {
        error "no net behind $root.stage3 has more than $reset_fanout loads"
    }
}

# Worst slack of one check over the reset pins, as {slack endpoint}. Every
# reset pin must have the check.
proc worst_check {net_name resets delay role} {
    set path_ends [find_timing_paths -to $resets -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set checked {}
    set worst {}
    foreach path_end $path_ends {
        if {[$path_end check_role] ne $role} {
            continue
        }
        set endpoint [get_full_name [$path_end pin]]
        dict set checked $endpoint 1
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint]
        }
    }
    foreach pin $resets {
        if {![dict exists $checked [get_full_name $pin]]} {
            error "$net_name: no $role check at [get_full_name $pin] ([dict size $checked] of [llength $resets] reset pins checked)"
        }
    }
    return $worst
}

# Late arrival of a pin or port in seconds
proc late_arrival {load edge} {
    if {[get_property $load is_port]} {
        set load [sta::get_port_pin $load]
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] $edge max]
    if {$path eq "NULL"} {
        error "no arrival at [get_full_name $load]"
    }
    $path arrival
}

puts "# core_clk $cse_core_period ns, parasitics $spef"
puts "# insertion: late arrival of stage3's rising edge at a load less its arrival at Q, in ns"
set rows {}
foreach reset_net $reset_nets {
    lassign $reset_net root q driver loads buffers
    set net_name [get_full_name [get_nets -of_objects $driver]]

    set depths [lmap item $loads {lindex $item 1}]
    set resets {}
    foreach item $loads {
        set load [lindex $item 0]
        if {[dict exists $reset_pins [get_full_name $load]]} {
            lappend resets $load
        }
    }
    if {[llength $resets] == 0} {
        error "$net_name: no reset pin among its [llength $loads] loads"
    }

    set recovery [worst_check $net_name $resets max recovery]
    set removal [worst_check $net_name $resets min removal]

    # The release leaves stage3 on its rising edge. One path from Q gives
    # the arrival at the net's driver. Past the driver the distribution has
    # no other input, so each load's arrival there holds for every path.
    set path_ends [find_timing_paths -rise_through $q -through $driver -to $resets -path_delay max]
    if {[llength $path_ends] == 0} {
        error "$net_name: no path from the rising edge at [get_full_name $q] to a reset pin"
    }
    set path [[lindex $path_ends 0] path]
    set start [[$path start_path] arrival]
    set driver_edge ""
    foreach point [[lindex $path_ends 0] points] {
        if {[$point pin] eq $driver} {
            set driver_edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
            set driver_arrival [$point arrival]
        }
    }
    if {$driver_edge eq ""} {
        error "$net_name: [get_full_name $driver] is not on the path from [get_full_name $q]"
    }
    set driver_late [late_arrival $driver $driver_edge]
    set insertion {}
    foreach item $loads {
        lassign $item load depth inverted
        set edge [expr {($driver_edge eq "rise") != $inverted ? "rise" : "fall"}]
        set arrival [expr {$driver_arrival - $start + [late_arrival $load $edge] - $driver_late}]
        lappend insertion [sta::time_sta_ui $arrival]
    }

    lappend rows [format "%-6s %-18s %-24s %6d %6d %6d %9d %9d %7d %8.3f %8.3f %8.3f %8.3f %s %s" \
        $corner $root $net_name [llength $loads] [llength $resets] [expr {[llength $loads] - [llength $resets]}] \
        [tcl::mathfunc::max {*}$depths] [tcl::mathfunc::min {*}$depths] $buffers \
        [tcl::mathfunc::max {*}$insertion] [tcl::mathfunc::min {*}$insertion] \
        [lindex $recovery 0] [lindex $removal 0] [lindex $recovery 1] [lindex $removal 1]]
}

# Table
puts [format "%-6s %-18s %-24s %6s %6s %6s %9s %9s %7s %8s %8s %8s %8s %s %s" \
    corner synchronizer net loads resets others depth_max depth_min buffers latest earliest \
    recovery removal recovery_endpoint removal_endpoint]
foreach row $rows {
    puts $row
}

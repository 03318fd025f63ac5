# ECO of revision B on the routed base: the functional edits of a plan on
# spare cells, then timing rounds at core_clk 8.138 ns

source flow/load_modes.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set base [file rootname $::env(STAGE_IN)]
set eco_dir $::env(ECO_DIR)
set setup_floor $::env(ECO_SETUP_MARGIN)
set hold_floor $::env(ECO_HOLD_MARGIN)
set max_rounds $::env(ECO_ROUNDS)
set allow_misses $::env(ECO_ALLOW_MISSES)
file mkdir $eco_dir/rounds $eco_dir/final

set ::clock_tree_built 1
set cse_core_period 8.138
foreach mode {func shift capture} {
    add_mode $mode
}
read_sdc -mode func constraints/cse_func_eco.sdc
set_dont_use $dont_use_cells

# Corner parasitics. Sign-off times the slow corner with maximum and the
# fast one with minimum RC, but the kit ships nominal extraction rules only.
# Its rule sets for Magic lie about 12% either side, so the slow scenes read
# every capacitance 12% higher and the fast scenes 12% lower.
proc read_parasitics {spef} {
    global eco_dir
    set channel [open $spef]
    set text [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "$spef has no *C_UNIT 1 PF line"
        }
        set channel [open $eco_dir/parasitics_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        foreach scene [get_scenes] {
            if {[string match *_$corner [get_name $scene]]} {
                read_spef -corner [get_name $scene] $eco_dir/parasitics_$corner.spef
            }
        }
    }
}

proc worst {delay scene} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        return "-"
    }
    format %.3f [get_property [lindex $ends 0] slack]
}

# Endpoints under a floor in any scene, each with its worst slack and
# scene. Path ends live only until the next search, so pins are kept.
proc misses {delay floor} {
    set found {}
    foreach scene [get_scenes] {
        set name [get_name $scene]
        foreach end [find_timing_paths -path_delay $delay -scenes $name -slack_max $floor \
                -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            set pin [get_full_name [get_property $end endpoint]]
            if {$slack >= $floor} {
                continue
            }
            if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
                dict set found $pin [list $slack $name [get_property $end endpoint]]
            }
        }
    }
    return $found
}

proc report_state {file title} {
    global setup_floor hold_floor
    set lines [list $title "" [format "%-14s %9s %9s" scene setup hold]]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        lappend lines [format "%-14s %9s %9s" $name [worst max $name] [worst min $name]]
    }
    lappend lines "" "setup misses under $setup_floor ns: [dict size [misses max $setup_floor]]"
    lappend lines "hold misses under $hold_floor ns: [dict size [misses min $hold_floor]]"
    puts [join $lines \n]
    with_output_to_variable details {
        report_tns -digits 3
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_checks -path_delay max -scenes func_slow -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay max -scenes func_slow -fields {fanout cap slew} -digits 3
        report_checks -path_delay min -scenes func_fast -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay min -scenes func_fast -fields {fanout cap slew} -digits 3
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    puts $channel $details
    close $channel
}

read_parasitics $base.spef
report_state $eco_dir/timing_base.rpt "Base at core_clk 8.138 ns, [file tail $base].spef"
set setup_misses [misses max $setup_floor]
set hold_misses [misses min $hold_floor]

# Functional edits, planned by scripts/eco_patch_plan.py, or none
set plan [expr {[info exists ::env(ECO_PLAN)] ? $::env(ECO_PLAN) : ""}]
set eco_patch_edits {}
if {$plan ne ""} {
    source $plan
}

# Nothing to mend: the base passes through unchanged. A copy keeps its
# source's date, which make would take for out of date.
if {![llength $eco_patch_edits] && ![dict size $setup_misses] && ![dict size $hold_misses]} {
    foreach suffix {odb def v spef} {
        file copy -force $base.$suffix $eco_dir/final/cse_top.$suffix
        file mtime $eco_dir/final/cse_top.$suffix [clock seconds]
    }
    set channel [open $eco_dir/changes.txt w]
    puts $channel "Timing ECO of cse_top at core_clk 8.138 ns on $base.odb"
    puts $channel "No endpoint is under $setup_floor ns of setup or $hold_floor ns of hold in any scene (timing_base.rpt)."
    puts $channel "No change: cells added 0, resized 0, rewired 0, moved 0, nets rerouted 0."
    puts $channel "final/ holds copies of the base's database, DEF, netlist and SPEF, and make adds its GDS."
    close $channel
    puts "eco: no change"
    exit
}

# Frozen cells: the clock network, every register and macro, and all that
# the base set dont_touch (the SRAM clock branches, the test clock legs).
# The spare gates are dont_touch too, and are taken from their own pool.
set frozen {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    incr cells
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
        dict set frozen $inst 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            dict set frozen [$iterm getInst] 1
        }
    }
}
set budget [expr {int(0.02 * $cells)}]
puts "eco: $cells cells, [dict size $frozen] frozen, at most $budget changed"

# Free spares by master: named spare_*, output open
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
puts "eco: free spares [dict map {master insts} $spares {llength $insts}]"

# A spare gate stands at most this far (um, Manhattan) from what it mends
set spare_reach 250.0
set stronger {
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4
    sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4
}

proc odb_pin {name} {
    global block
    set slash [string last / $name]
    if {$slash < 0} {
        return [$block findBTerm $name]
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    $inst findITerm [string range $name [expr {$slash + 1}] end]
}

proc pin_place {pin} {
    global dbu
    if {[string match *dbBTerm* $pin]} {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [$pin getAvgXY] found x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Shortfall of every endpoint under its floor, setup and hold together
proc shortfall {} {
    global setup_floor hold_floor
    set total 0.0
    foreach {delay floor} [list max $setup_floor min $hold_floor] {
        dict for {pin entry} [misses $delay $floor] {
            set total [expr {$total + $floor - [lindex $entry 0]}]
        }
    }
    return $total
}

# Edits go through a journal, so that one that does not lower the
# shortfall is taken back. The timer prices a rewired net by estimate
# until the round's extraction.
proc begin_edit {} {
    global journal
    set journal {}
}

proc rewire {term net} {
    global journal touched
    set old [$term getNet]
    lappend journal [list term $term $old]
    if {$old ne "NULL"} {
        dict set touched $old 1
        $term disconnect
    }
    if {$net ne "NULL"} {
        dict set touched $net 1
        $term connect $net
    }
}

proc new_net {} {
    global block round net_count journal
    set net [odb::dbNet_create $block eco_r${round}_net[incr net_count]]
    lappend journal [list net $net]
    return $net
}

# Nearest free spare of a master within reach, taken out of the pool.
# Spares and their tie nets are dont_touch, which the database enforces on
# every connection, so the flags are lifted here and set again after the
# round.
proc take_spare {master x y} {
    global spares spare_reach dbu journal held
    set best ""
    set best_distance $spare_reach
    foreach inst [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] {
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx / double($dbu) - $x) + abs($sy / double($dbu) - $y)}]
        if {$distance <= $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts [format "eco: no free %s within %.0f um of (%.1f, %.1f)" $master $spare_reach $x $y]
        return ""
    }
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    lappend journal [list spare $best $master]
    $best setDoNotTouch 0
    lappend held $best
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    return $best
}

proc undo_edit {} {
    global journal spares
    foreach entry [lreverse $journal] {
        switch [lindex $entry 0] {
            term {
                lassign $entry kind term old
                $term disconnect
                if {$old ne "NULL"} {
                    $term connect $old
                }
            }
            net {
                odb::dbNet_destroy [lindex $entry 1]
            }
            spare {
                lassign $entry kind inst master
                dict lappend spares $master $inst
            }
        }
    }
}

# Tie nets of a spare's inputs, by pin
proc ties {spare} {
    set found {}
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set found [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $found
}

# Hold: a spare buffer in front of the endpoint
proc pad_hold {name} {
    set endpoint [odb_pin $name]
    if {[string match *dbITerm* $endpoint] && [[$endpoint getInst] isDoNotTouch]} {
        puts "eco: $name is a pin of a dont_touch cell"
        return ""
    }
    set net [$endpoint getNet]
    set spare [take_spare sg13g2_buf_1 {*}[pin_place $endpoint]]
    if {$spare eq ""} {
        return ""
    }
    set padded [new_net]
    rewire [$spare findITerm A] $net
    rewire $endpoint $padded
    rewire [$spare findITerm X] $padded
    list [list rewired [$spare getName] "hold buffer in front of $name"]
}

# Setup: a weak inverter or buffer hands its nets to a stronger spare, and
# its own inputs take the spare's ties, so it becomes a spare in turn
proc swap_stronger {inst} {
    global stronger dbu
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set spare [take_spare [dict get $stronger $master] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$spare eq ""} {
        return ""
    }
    set tie_nets [ties $spare]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        rewire $iterm [expr {[dict exists $tie_nets $pin] ? [dict get $tie_nets $pin] : "NULL"}]
        rewire [$spare findITerm $pin] $net
    }
    list [list rewired [$spare getName] "takes the place of [$inst getName] ($master)"] \
        [list rewired [$inst getName] "tied off as a spare"]
}

# Setup: a spare buffer takes the loads of the net but the one on the path
# and those of dont_touch cells
proc offload {driver keep} {
    set net [$driver getNet]
    set moved {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && $iterm ne $keep && ![[$iterm getInst] isDoNotTouch]} {
            lappend moved $iterm
        }
    }
    if {[llength $moved] < 2} {
        puts "eco: [$net getName] has [llength $moved] loads to move"
        return ""
    }
    set spare [take_spare sg13g2_buf_4 {*}[pin_place $driver]]
    if {$spare eq ""} {
        return ""
    }
    set split [new_net]
    rewire [$spare findITerm A] $net
    rewire [$spare findITerm X] $split
    foreach iterm $moved {
        rewire $iterm $split
    }
    list [list rewired [$spare getName] "drives [llength $moved] loads of [$net getName]"]
}

# Database objects by name, for the log
proc object_name {object} {
    if {[string match *dbInst* $object]} {
        return [$object getName]
    }
    if {[string match *dbITerm* $object]} {
        return [[$object getInst] getName]/[[$object getMTerm] getName]
    }
    return $object
}

# One edit, kept if it lowers the shortfall. Gives the instances it changed.
# Every try is logged, so that a run shows which kinds were tried and why
# one was not made.
proc try_edit {command} {
    global touched changes
    set title "[lindex $command 0] [lmap object [lrange $command 1 end] {object_name $object}]"
    set before [shortfall]
    set saved $touched
    begin_edit
    set made [{*}$command]
    if {![llength $made]} {
        undo_edit
        set touched $saved
        puts "eco: try $title: not made"
        return 0
    }
    set after [shortfall]
    if {$after >= $before} {
        undo_edit
        set touched $saved
        puts [format "eco: try %s: taken back, shortfall %.4f to %.4f ns" $title $before $after]
        return 0
    }
    puts [format "eco: try %s: kept, shortfall %.4f to %.4f ns" $title $before $after]
    lappend changes {*}$made
    llength $made
}

# Cells on the worst late path to an endpoint, longest stage first, until
# an edit with a spare gains
proc mend_setup {endpoint scene} {
    global frozen stronger done
    set end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes $scene -sort_by_slack] 0]
    set points [lmap point [get_property $end points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }]
    set stages {}
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
        set driver [odb_pin [lindex $points $index 0]]
        if {[string match *dbBTerm* $driver] || ![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $frozen $inst] || [dict exists $done $inst]} {
            continue
        }
        set delay [expr {[lindex $points [expr {$index + 1}] 1] - [lindex $points [expr {$index - 1}] 1]}]
        lappend stages [list $delay $inst $driver [odb_pin [lindex $points [expr {$index + 1}] 0]]]
    }
    foreach stage [lsort -real -decreasing -index 0 $stages] {
        lassign $stage delay inst driver keep
        dict set done $inst 1
        if {[dict exists $stronger [[$inst getMaster] getName]]} {
            set count [try_edit [list swap_stronger $inst]]
            if {$count} {
                return $count
            }
        }
        set count [try_edit [list offload $driver $keep]]
        if {$count} {
            return $count
        }
    }
    return 0
}

# Functional edits: each planned gate is a free spare of its kind near the
# drivers of its inputs, taken off its ties and wired in. A gate whose
# output is 'out' takes over the register's old next-state net from its
# old driver, whose output is left open.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    error "eco: net [$net getName] has no driver"
}

proc patch_function {} {
    global block eco_patch_edits changes
    foreach edit $eco_patch_edits {
        lassign $edit register_name pin_name old_name gates
        set register [$block findInst $register_name]
        if {$register eq "NULL"} {
            error "eco: no register $register_name"
        }
        set sink [$register findITerm $pin_name]
        set old [$sink getNet]
        if {$old eq "NULL" || [$old getName] ne $old_name} {
            error "eco: $register_name/$pin_name is not on net $old_name"
        }
        set old_driver [net_driver $old]
        set made {}
        foreach gate $gates {
            lassign $gate kind pins output
            set points [list [pin_place $sink]]
            set inputs {}
            foreach {pin name} $pins {
                if {[dict exists $made $name]} {
                    set net [dict get $made $name]
                } else {
                    set net [$block findNet $name]
                    if {$net eq "NULL"} {
                        error "eco: no net $name for $kind/$pin"
                    }
                    lappend points [pin_place [net_driver $net]]
                }
                dict set inputs $pin $net
            }
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            set spare [take_spare $kind $x $y]
            if {$spare eq ""} {
                error "eco: no free $kind for $register_name"
            }
            set tie_nets [ties $spare]
            set wiring {}
            dict for {pin net} $inputs {
                rewire [$spare findITerm $pin] $net
                lappend wiring "$pin [[dict get $tie_nets $pin] getName] -> [$net getName]"
            }
            foreach iterm [$spare getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output_pin $iterm
                }
            }
            if {$output eq "out"} {
                rewire $old_driver NULL
                rewire $output_pin $old
                set target $old
            } else {
                set target [odb::dbNet_create $block eco_function_$output]
                dict set made $output $target
                rewire $output_pin $target
            }
            lappend wiring "[[$output_pin getMTerm] getName] open -> [$target getName]"
            lassign [$spare getLocation] sx sy
            lappend changes [list rewired [$spare getName] \
                [format "%s at (%.1f, %.1f) for %s/%s: %s" $kind [expr {$sx / 1000.0}] [expr {$sy / 1000.0}] \
                    $register_name $pin_name [join $wiring ", "]]]
        }
        lappend changes [list rewired [object_name $old_driver] "output taken off [$old getName], left open"]
    }
}

# A port diode that repair left on a buffer's side of its port goes back
# to the port's own net. The cell stays where it is.
proc reconnect_port_diodes {} {
    global block changes held
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set diode [$block findInst port_diode_[regsub -all {\[([0-9]+)\]} [$bterm getName] {_\1}]]
        if {$diode eq "NULL"} {
            continue
        }
        set pin [$diode findITerm A]
        set port_net [$bterm getNet]
        set lost [$pin getNet]
        if {$lost eq $port_net} {
            continue
        }
        foreach object [list $diode $lost $port_net] {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend held $object
            }
        }
        rewire $pin $port_net
        lappend changes [list rewired [$diode getName] \
            "A [expr {$lost eq "NULL" ? "open" : [$lost getName]}] -> [$port_net getName] (port [$bterm getName])"]
    }
}

# Routing of the edits
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The touched nets lose their wires and are routed again, then the round's
# database and netlist are written and extracted. A router or antenna
# violation stops the stage, because no cell may be added to mend it.
proc route_round {name} {
    global touched eco_dir fill_cells rcx_rules rerouted changes
    dict for {net flag} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/rounds/${name}_drc.rpt -verbose 1
    set markers 0
    if {[file exists $eco_dir/rounds/${name}_drc.rpt]} {
        set channel [open $eco_dir/rounds/${name}_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    if {$markers} {
        error "eco: $name left $markers router violations (rounds/${name}_drc.rpt)"
    }
    set antenna_nets [check_antennas -report_file $eco_dir/rounds/${name}_antenna.rpt]
    if {$antenna_nets} {
        error "eco: $name left $antenna_nets nets over the antenna rule (rounds/${name}_antenna.rpt)"
    }
    filler_placement $fill_cells
    global_connect
    incr rerouted [dict size $touched]

    # The round's views come before extraction, which drops the router's
    # patches.
    write_db $eco_dir/rounds/$name.odb
    write_def $eco_dir/rounds/$name.def
    write_verilog $eco_dir/rounds/$name.v
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $eco_dir/rounds/$name.spef
    read_parasitics $eco_dir/rounds/$name.spef

    set channel [open $eco_dir/rounds/$name.txt w]
    foreach change $changes {
        puts $channel [format "%-8s %-40s %s" {*}$change]
    }
    puts $channel "nets rerouted: [lsort [lmap net [dict keys $touched] {$net getName}]]"
    close $channel
}

set changed 0
set rerouted 0
set routed ""
set rounds 0
set net_count 0
set function_changes {}
if {[llength $eco_patch_edits]} {
    set round 0
    set touched {}
    set changes {}
    set held {}
    global_route -start_incremental
    begin_edit
    patch_function
    reconnect_port_diodes
    foreach object $held {
        $object setDoNotTouch 1
    }
    incr changed [llength $changes]
    set function_changes $changes
    route_round function
    set routed function
    report_state $eco_dir/timing_function.rpt "After the functional edits, core_clk 8.138 ns"
    set setup_misses [misses max $setup_floor]
    set hold_misses [misses min $hold_floor]
}

for {set round 1} {$round <= $max_rounds && ([dict size $setup_misses] || [dict size $hold_misses])} {incr round} {
    set touched {}
    set changes {}
    set done {}
    set held {}
    global_route -start_incremental

    dict for {pin entry} $setup_misses {
        if {$changed >= $budget} {
            break
        }
        incr changed [mend_setup [lindex $entry 2] [lindex $entry 1]]
    }
    dict for {pin entry} $hold_misses {
        if {$changed >= $budget} {
            break
        }
        incr changed [try_edit [list pad_hold $pin]]
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    if {![llength $changes]} {
        if {$allow_misses && $routed ne ""} {
            puts "eco: round $round found no spare edit that gains, so $routed is the last"
            break
        }
        error "eco: round $round found no spare edit that mends any of [dict size $setup_misses] setup and [dict size $hold_misses] hold misses"
    }
    set changes [linsert $changes 0 [list round $round "[dict size $setup_misses] setup and [dict size $hold_misses] hold misses"]]
    route_round round_$round
    set routed round_$round
    set rounds $round

    report_state $eco_dir/timing_round_$round.rpt "Round $round at core_clk 8.138 ns"
    set setup_misses [misses max $setup_floor]
    set hold_misses [misses min $hold_floor]
}
set left [expr {[dict size $setup_misses] + [dict size $hold_misses]}]
if {$left && !$allow_misses} {
    error "eco: [dict size $setup_misses] setup and [dict size $hold_misses] hold misses left after $rounds timing rounds"
}

foreach suffix {odb def v spef} {
    file copy -force $eco_dir/rounds/$routed.$suffix $eco_dir/final/cse_top.$suffix
}
set channel [open $eco_dir/changes.txt w]
if {[llength $eco_patch_edits]} {
    puts $channel "ECO of cse_top on $base.odb: the functional edits of [file tail $plan], then timing at core_clk 8.138 ns"
    puts $channel "Functional edits (rounds/function.txt), on placed spares and in metal only:"
    foreach change $function_changes {
        puts $channel [format "  %-40s %s" [lindex $change 1] [lindex $change 2]]
    }
} else {
    puts $channel "Timing ECO of cse_top at core_clk 8.138 ns on $base.odb"
}
puts $channel "$rounds timing rounds, listed in rounds/round_N.txt, every edit on placed spares in metal only."
puts $channel "cells added 0, resized 0, rewired $changed, moved 0, nets rerouted $rerouted"
puts $channel "free spares left: [join [lmap master [lsort [dict keys $spares]] {format "%s %d" $master [llength [dict get $spares $master]]}] ", "]"
if {$left} {
    puts $channel "Still under the margins, kept because ECO_ALLOW_MISSES is set:"
    foreach {kind found} [list setup $setup_misses hold $hold_misses] {
        dict for {pin entry} $found {
            puts $channel [format "  %-5s %9.3f  %-12s %s" $kind [lindex $entry 0] [lindex $entry 1] $pin]
        }
    }
}
close $channel
puts "eco: $changed cells rewired and $rerouted nets rerouted, $rounds timing rounds, $left misses left"

# Clock trees, early SRAM clocks and the test clock balance

source flow/load_modes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set cse_core_period 8.138
add_mode func
set_dont_use $dont_use_cells

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

# Late rise arrival of a pin in one scene, or nothing if no clock reaches it
proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

proc mean {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Buffer stages for the way from a net's driver to a pin
proc stages_to {source load} {
    global dbu clock_chain_step
    set driver [$source getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x0 y0
    } else {
        set box [[$source get1stBTerm] getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
    }
    lassign [$load getAvgXY] found x1 y1
    expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) / $clock_chain_step)))}
}

# A chain of buffers from a net to one load pin, first along y from the
# driver, then along x to the pin, so it crosses the central region and
# enters the bands rather than running over the macro columns.
proc hang {source load cells name} {
    global block db dbu
    set driver [$source getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x0 y0
    } else {
        set box [[$source get1stBTerm] getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
    }
    lassign [$load getAvgXY] found x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count [llength $cells]
    set feed $source
    set made {}
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / double($count)}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
            set y $y1
        }
        set buffer [odb::dbInst_create $block [$db findMaster [lindex $cells $index]] "${name}_$index"]
        set output [odb::dbNet_create $block "${name}_net_$index"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend made $buffer
        set feed $output
    }
    if {[$load getNet] ne "NULL"} {
        $load disconnect
    }
    $load connect $feed
    return $made
}

proc unhang {made load source} {
    $load disconnect
    foreach buffer $made {
        set output [net_of $buffer X]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    $load connect $source
}

# Tree roots. Each root mux takes its port clock on A0 and scan_clk on A1.
set scan_clock [[$block findBTerm scan_clk] getNet]
foreach iterm [$scan_clock getITerms] {
    set mux [$iterm getInst]
    set root([[[net_of $mux A0] get1stBTerm] getName]) $mux
}

# Root muxes keep the RTL's cell. A repair once cut the core root to a
# mux2_1, which added about 0.5 ns of insertion to the whole tree, so the
# cell is set here and held with the branches below.
foreach {clock mux} [array get root] {
    if {[[$mux getMaster] getName] ne $clock_root_cell} {
        $mux swapMaster [$db findMaster $clock_root_cell]
    }
    puts "clock root: $clock [$mux getName] $clock_root_cell"
}

# The core root mux sits at the core_clk pin, so that the functional tree
# starts at the south edge. scan_clk is buffered to it further down.
set pin_box [[$block findBTerm core_clk] getBBox]
set core [$block getCoreArea]
$root(core_clk) setLocation [$pin_box xMin] [$core yMin]
$root(core_clk) setPlacementStatus PLACED
detailed_placement

# SRAM clock pins leave the tree while it is built and are hung back on
# their own early branches below.
set sram_source {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set pin [$inst findITerm A_CLK]
        dict set sram_source $inst [$pin getNet]
        $pin disconnect
    }
}

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -no_inverters -no_gate_clones
report_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early SRAM clocks. Liberty gives A_DIN and A_ADDR a hold of about 1.05 ns
# at slow, so A_CLK must arrive 0.75 to 1.0 ns before the flops that drive
# them. The macros on the core root share one trunk buffer at the root mux,
# so that their branches do not load the mux. The PBCH rings take a copy of
# their clock gate, since the gate's own output comes too late. Each branch
# then gains or loses a stage per round until its lead is in the window.
set root_net [net_of $root(core_clk) X]
set trunk [odb::dbInst_create $block [$db findMaster $clock_buffer] sram_clock_trunk]
set trunk_net [odb::dbNet_create $block sram_clock_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $root_net
[$trunk findITerm X] connect $trunk_net
$trunk setLocation {*}[$root(core_clk) getLocation]
$trunk setPlacementStatus PLACED
set branch_cells [list $trunk $root(core_clk) $root(rf_clk)]

set copies {}
dict for {inst source} $sram_source {
    if {$source eq $root_net} {
        dict set sram_source $inst $trunk_net
        continue
    }
    set gate [[$source getFirstOutput] getInst]
    if {![dict exists $copies $gate]} {
        set copy [odb::dbInst_create $block [$gate getMaster] "[string map {/ _ . _} [$gate getName]]_sram"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [net_of $gate $pin]
        }
        set gated [odb::dbNet_create $block "[$copy getName]_net"]
        $gated setSigType CLOCK
        [$copy findITerm GCLK] connect $gated
        $copy setLocation {*}[$gate getLocation]
        $copy setPlacementStatus PLACED
        dict set copies $gate [list $copy $gated]
        lappend branch_cells $copy
    }
    dict set sram_source $inst [lindex [dict get $copies $gate] 1]
}

# Placement estimates put a long one-stage branch 0.24 ns later than it
# routed, so the leads are judged on global routes, which give each long
# wire its layer.
proc judge_on_global_routes {} {
    global signal_layers route_adjustments
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# A branch is its stages of clock buffers, and small buffers at its end
# once a whole stage proved too much
set trimmed {}
proc branch {inst} {
    global stages trimmed clock_buffer sram_clock_fine_cell
    set cells [lrepeat [dict get $stages $inst] $clock_buffer]
    if {[dict exists $trimmed $inst]} {
        lappend cells {*}[lrepeat [dict get $trimmed $inst] $sram_clock_fine_cell]
    }
    return $cells
}

dict for {inst source} $sram_source {
    set name [$inst getName]
    dict set launch $inst {}
    foreach pin [get_fanin -to [get_pins "$name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN"] -startpoints_only] {
        if {[get_name $pin] eq "CLK"} {
            dict lappend launch $inst $pin
        }
    }
    set load [$inst findITerm A_CLK]
    dict set stages $inst [stages_to $source $load]
    dict set prefix $inst "[string map {/ _ . _} [string map {.u_macro ""} $name]]_clock"
    dict set made $inst [hang $source $load [branch $inst] [dict get $prefix $inst]]
}
judge_on_global_routes

# The earliest input flop must keep the lower bound. A branch that had to
# lose a stage for it never gains one back, and takes small buffers
# instead, up to four, until one of those too proves too much. So the
# rounds cannot swing.
lassign $sram_clock_aim lead_min lead_max
set earlier {}
set raised {}
set settled {}
for {set round 0} {$round < 10} {incr round} {
    set changes {}
    dict for {inst source} $sram_source {
        set arrivals [lmap pin [dict get $launch $inst] {arrival $pin func_slow}]
        set clock [arrival [get_pins [$inst getName]/A_CLK] func_slow]
        set flops [mean $arrivals]
        set lead [expr {$flops - $clock}]
        set lead_low [expr {[tcl::mathfunc::min {*}$arrivals] - $clock}]
        set lead_high [expr {[tcl::mathfunc::max {*}$arrivals] - $clock}]
        dict set leads $inst [list $flops $lead $lead_low $lead_high]
        set small [expr {[dict exists $trimmed $inst] ? [dict get $trimmed $inst] : 0}]
        if {$lead_low < $lead_min && $small > 0} {
            dict set trimmed $inst [expr {$small - 1}]
            dict set settled $inst 1
            dict set changes $inst 0
        } elseif {$lead_low < $lead_min && [dict get $stages $inst] > 1} {
            dict set changes $inst -1
            dict set raised $inst 1
        } elseif {$lead_low < $lead_min && $source ne $trunk_net} {
            dict set earlier $source 1
        } elseif {$lead_high > $lead_max && ![dict exists $raised $inst]} {
            dict set changes $inst 1
        } elseif {$lead_high > $lead_max && ![dict exists $settled $inst] && $small < 4} {
            dict set trimmed $inst [expr {$small + 1}]
            dict set changes $inst 0
        }
    }
    if {![dict size $changes] && ![dict size $earlier]} {
        break
    }

    # A gate copy whose branches are late even with one stage moves up the
    # tree by one buffer.
    dict for {gated flag} $earlier {
        set copy [[$gated getFirstOutput] getInst]
        set above [[[net_of $copy CLK] getFirstOutput] getInst]
        if {[$above findITerm A] ne "NULL"} {
            [$copy findITerm CLK] disconnect
            [$copy findITerm CLK] connect [net_of $above A]
        }
    }
    set earlier {}
    dict for {inst step} $changes {
        set load [$inst findITerm A_CLK]
        set source [dict get $sram_source $inst]
        unhang [dict get $made $inst] $load $source
        dict incr stages $inst $step
        dict set made $inst [hang $source $load [branch $inst] [dict get $prefix $inst]]
    }
    judge_on_global_routes
}
dict for {inst source} $sram_source {
    lassign [dict get $leads $inst] flops lead lead_low lead_high
    lappend branch_cells {*}[dict get $made $inst]
    puts [format "sram clock: %s %d stages%s, flops at %.3f ns, A_CLK %.3f ns early (%.3f to %.3f)" \
        [$inst getName] [dict get $stages $inst] \
        [expr {[dict exists $trimmed $inst] && [dict get $trimmed $inst] ? " and [dict get $trimmed $inst] small buffers" : ""}] \
        $flops $lead $lead_low $lead_high]
}

# scan_clk to the core root, buffered along its way from the west edge
set core_input [$root(core_clk) findITerm A1]
set core_leg [hang $scan_clock $core_input [lrepeat [stages_to $scan_clock $core_input] $clock_buffer] scan_clock_core]

# Test clock balance. In the test modes scan_clk drives both trees, and the
# rf tree is far shallower than the core tree. Delay cells on the rf root's
# scan_clk input make up the difference, so capture and shift need no hold
# padding between the trees and the port registers of both stay near the
# mean arrival. The functional rf_clk path is not touched.
proc tree_pins {clock} {
    global sram_master
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] ref_name] ne $sram_master} {
            lappend pins $pin
        }
    }
    return $pins
}
set rf_pins [tree_pins rf_clk]
set core_pins [tree_pins core_clk]
set ::clock_tree_built 1
add_mode capture
estimate_parasitics -placement
set core_mean [mean [lmap pin $core_pins {arrival $pin capture_slow}]]
set rf_input [$root(rf_clk) findITerm A1]
set chain {}
set made {}
set fine 0
for {set step 0} {$step < 40} {incr step} {
    set rf_mean [mean [lmap pin $rf_pins {arrival $pin capture_slow}]]
    set gap [expr {$core_mean - $rf_mean}]
    if {abs($gap) < $test_clock_tolerance || ($gap < 0 && $fine)} {
        break
    }

    # Delay cells while the gap is wide, and buffers for the last part once
    # a delay cell overshoots
    if {$gap < 0} {
        set chain [lreplace $chain end end $test_clock_fine_cell]
        set fine 1
    } else {
        lappend chain [expr {$fine ? $test_clock_fine_cell : $test_clock_delay_cell}]
    }
    if {[llength $made]} {
        unhang $made $rf_input $scan_clock
    }
    set made [hang $scan_clock $rf_input $chain scan_clock_rf]
    estimate_parasitics -placement
}
puts [format "test clock: %d delay cells and %d buffers, core registers at %.3f ns, rf registers at %.3f ns (capture, slow)" \
    [llength [lsearch -all $chain $test_clock_delay_cell]] [llength [lsearch -all $chain $test_clock_fine_cell]] $core_mean $rf_mean]
lappend branch_cells {*}$made {*}$core_leg

# Later repairs leave these branches alone, since the ECO freezes the tree.
foreach cell $branch_cells {
    set output [expr {[$cell findITerm X] ne "NULL" ? "X" : "GCLK"}]
    set_dont_touch [get_cells [$cell getName]]
    set_dont_touch [get_nets [[net_of $cell $output] getName]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Record
foreach scene {func_slow func_fast capture_slow} {
    report_clock_latency -scenes $scene -digits 3
}
dict for {inst source} $sram_source {
    set name [$inst getName]
    foreach scene {func_slow func_fast} {
        puts [format "%s A_CLK %s %.3f ns" $name $scene [arrival [get_pins $name/A_CLK] $scene]]
    }
}

write_db $::env(STAGE_OUT)

# Scan stitching: eight balanced chains in placement order

source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

# Tree roots. The two root muxes take scan_clk on A1; core_clk or rf_clk
# on A0 names the tree.
set test_clock [[$block findBTerm scan_clk] getNet]
foreach iterm [$test_clock getITerms] {
    set mux [$iterm getInst]
    set source [[[net_of $mux A0] get1stBTerm] getName]
    set root($source) [net_of $mux X]
}
if {![info exists root(core_clk)] || ![info exists root(rf_clk)]} {
    error "root muxes of the core and rf trees not found"
}

# Domain of each scan flop, following the tree through its clock gates
proc collect_sinks {net domain} {
    global domain_of
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            set domain_of($inst) $domain
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            collect_sinks [net_of $inst GCLK] $domain
        } elseif {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
            collect_sinks [net_of $inst X] $domain
        }
    }
}
collect_sinks $root(core_clk) core
collect_sinks $root(rf_clk) rf
set flops [lmap inst [$block getInsts] {
    expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}
}]
set unclocked [lmap inst $flops {expr {[info exists domain_of($inst)] ? [continue] : [$inst getName]}}]
if {[llength $unclocked] > 0} {
    error "[llength $unclocked] scan flops hang on neither tree: [lrange $unclocked 0 4]"
}

# Segments. A flop whose Q feeds only the D pin of one flop of its own tree
# keeps that flop as its chain successor, so synchronizer stages stay in
# order and a first stage drives nothing but its second stage.
foreach inst $flops {
    set net [net_of $inst Q]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [$net getBTermCount] > 0} {
        continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [$next findITerm SCD] ne "NULL" &&
        $domain_of($next) eq $domain_of($inst) && $next ne $inst} {
        set successor($inst) $next
        set has_predecessor($next) 1
    }
}
proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}
set segments {}
set placed_in_segment {}
foreach inst [concat \
        [lmap f $flops {expr {[info exists has_predecessor($f)] ? [continue] : $f}}] $flops] {
    if {[dict exists $placed_in_segment $inst]} {
        continue
    }
    set segment {}
    while {$inst ne "" && ![dict exists $placed_in_segment $inst]} {
        lappend segment $inst
        dict set placed_in_segment $inst 1
        set inst [expr {[info exists successor($inst)] ? $successor($inst) : ""}]
    }
    lappend segments $segment
}

# Order: the rf tree first, then the core tree, each in east-west sweeps
# over bands of the core, alternating direction from band to band.
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / 16.0}]
proc sweep_key {segment} {
    global band_height core
    lassign [location [lindex $segment 0]] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    expr {$band * 100000000 + ($band % 2 ? 50000000 - $x : $x)}
}
set ordered {}
foreach domain {rf core} {
    set keyed {}
    foreach segment $segments {
        if {$domain_of([lindex $segment 0]) eq $domain} {
            lappend keyed [list [sweep_key $segment] $segment]
        }
    }
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $entry 1]
    }
}

# First stages of synchronizers: flops whose D comes from an input port, a
# tie cell or a register of the other tree. A chain never ends on one.
proc driver_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} {
            return port
        }
        set source [$net getFirstOutput]
        if {$source eq "NULL"} {
            return ""
        }
        set inst [$source getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
foreach inst $flops {
    set source [driver_of [$inst findITerm D]]
    set first_stage($inst) [expr {$source eq "port" ||
        ($source ne "" && [string match sg13g2_tie* [[$source getMaster] getName]]) ||
        ([info exists domain_of($source)] && $domain_of($source) ne $domain_of($inst))}]
}

# Chains of equal length, cut between any two flops but after a first stage
set sequence [concat {*}$ordered]
set chains {}
set start 0
for {set index 1} {$index <= $scan_chains} {incr index} {
    set end [expr {$index == $scan_chains ? [llength $sequence] : round(double([llength $sequence]) * $index / $scan_chains)}]
    while {$end < [llength $sequence] && $first_stage([lindex $sequence [expr {$end - 1}]])} {
        incr end
    }
    lappend chains [lrange $sequence $start [expr {$end - 1}]]
    set start $end
}

# Stitch. A negative-level latch on the launching clock sits wherever a
# chain passes from one tree to the other, so the receiving flop sees the
# data half a cycle late whatever the skew between the trees.
set report [open $::env(SCAN_REPORT) w]
set lockups 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set feed $scan_in
    set previous ""
    set position 0
    foreach inst [lindex $chains $index] {
        if {$previous ne "" && $domain_of($previous) ne $domain_of($inst)} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$lockups"]
            set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] "scan_lockup_tie_$lockups"]
            set tie_net [odb::dbNet_create $block "scan_lockup_high_$lockups"]
            set latched [odb::dbNet_create $block "scan_lockup_q_$lockups"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $feed
            [$latch findITerm GATE_N] connect [net_of $previous CLK]
            [$latch findITerm Q] connect $latched
            lassign [location $inst] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            puts $report "$index $position [$latch getName] lockup"
            set feed $latched
            incr lockups
        }
        [$inst findITerm SCD] connect $feed
        puts $report "$index $position [$inst getName] $domain_of($inst)"
        set feed [net_of $inst Q]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block "scan_q_[$inst getName]"]
            [$inst findITerm Q] connect $feed
        }
        set previous $inst
        incr position
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set spare [$scan_out getNet]
    $scan_out disconnect
    odb::dbNet_destroy $spare
    $scan_out connect $feed
}
close $report

puts "scan: [llength $chains] chains of [join [lmap chain $chains {llength $chain}] {, }] flops, $lockups lockup latches"

write_db $::env(STAGE_OUT)

# Spread of the flops behind each clock gate of a placed or routed layout

source flow/config.tcl

if {[info exists ::env(SPREAD_ODB)] && $::env(SPREAD_ODB) ne ""} {
    read_db $::env(SPREAD_ODB)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(SPREAD_DEF)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set min_flops $::env(SPREAD_MIN_FLOPS)

set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Clock sinks below a gate, through the tree's buffers and inverters
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isClocked] && ![string match *slgcp* [$master getName]]} {
            lappend found $inst
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks_of [$output getNet]]
                }
            }
        }
    }
    return $found
}

set gates 0
set listed 0
set wide 0
puts [format "%-58s %6s %8s %8s %8s %8s %8s %s" gate flops width height distance area reach flag]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} {
        continue
    }
    set flops [sinks_of [$output getNet]]
    if {[llength $flops] <= $min_flops} {
        continue
    }
    incr listed
    set xs {}
    set ys {}
    foreach flop [concat [list $inst] $flops] {
        if {![$flop isPlaced]} {
            error "[$flop getName] is not placed"
        }
    }
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set x_mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y_mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {abs($gate_x / double($dbu) - $x_mean) + abs($gate_y / double($dbu) - $y_mean)}]
    set width [expr {$x_max - $x_min}]
    set height [expr {$y_max - $y_min}]

    # A gate's flops span more than a quarter of the core when their box
    # covers more than a quarter of its area.
    set share [expr {$width * $height / ($core_width * $core_height)}]
    set reach [expr {max($width / $core_width, $height / $core_height)}]
    set flag ""
    if {$share > 0.25} {
        set flag wide
        incr wide
    }
    puts [format "%-58s %6d %8.1f %8.1f %8.1f %7.1f%% %7.1f%% %s" [$inst getName] [llength $flops] $width $height \
        $distance [expr {100.0 * $share}] [expr {100.0 * $reach}] $flag]
}
if {$gates == 0} {
    error "no clock gate in the layout"
}
puts [format "core %.1f x %.1f um, %d clock gates, %d with more than %d flops, %d spanning more than a quarter of the core" \
    $core_width $core_height $gates $listed $min_flops $wide]

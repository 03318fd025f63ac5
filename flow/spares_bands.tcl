# Spare clusters along every band of the macro columns and on a grid over
# the central region between them, then more wherever a row is still
# farther than the reach from every cluster. Sourced by flow/spares.tcl,
# which gives the free-site test, the cluster's size and the wanted count;
# this sets sites (column, row, x, y of each cluster) and spare_layout_text.
#
# Distances are Manhattan, from a point of a row to the nearest point of a
# cluster's cells, as the metal-only ECO searches for a spare. Planning
# leaves a cluster's width of margin, so that every kind in the cluster is
# in reach, not only the nearest one.

set plan_reach [expr {$spare_reach - $cluster_width}]

# Macro boxes with their halos, by column (west of the core's middle or not)
set column_boxes(west) {}
set column_boxes(east) {}
set core_middle [expr {0.5 * ($core_lx + $core_ux)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu) - $macro_halo_x}]
    set ly [expr {[$box yMin] / double($dbu) - $macro_halo_y}]
    set ux [expr {[$box xMax] / double($dbu) + $macro_halo_x}]
    set uy [expr {[$box yMax] / double($dbu) + $macro_halo_y}]
    set column [expr {$lx < $core_middle ? "west" : "east"}]
    lappend column_boxes($column) [list $lx $ly $ux $uy]
}

# Strips of rows between the macros of a column, and below its lowest one
set strips {}
foreach column {west east} {
    set boxes [lsort -real -index 1 $column_boxes($column)]
    set lx [::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set ux [::tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set floor $core_ly
    foreach box $boxes {
        set top [lindex $box 1]
        if {$top - $floor >= 2 * $row_height} {
            lappend strips [list $lx $floor [expr {min($ux, $core_ux)}] $top]
        }
        set floor [lindex $box 3]
    }
}
set central_lx [::tcl::mathfunc::max {*}[lmap box $column_boxes(west) {lindex $box 2}]]
set central_ux [::tcl::mathfunc::min {*}[lmap box $column_boxes(east) {lindex $box 0}]]

proc row_of {y} {
    global core_ly row_height
    expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-9) * $row_height}
}

# A free place for a cluster near (x, y), clear of the clusters so far: the
# row at y, then rows on either side, moving along each row up to 60 um
proc free_near {x y} {
    global row_height cluster_width places
    foreach dy {0 1 -1 2 -2 3 -3} {
        set row_y [row_of [expr {$y + $dy * $row_height}]]
        foreach dx {0 -5 5 -10 10 -20 20 -30 30 -45 45 -60 60} {
            set cx [expr {$x + $dx}]
            set clear 1
            foreach place $places {
                lassign $place px py
                if {abs($py - $row_y) < 0.5 * $row_height && abs($px - $cx) < $cluster_width + 1.0} {
                    set clear 0
                    break
                }
            }
            if {$clear && [cluster_is_free $cx $row_y]} {
                return [list [expr {$x + $dx}] $row_y]
            }
        }
    }
    return {}
}

# Points of every row, 20 um apart
set points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / double($dbu) + 0.5 * $row_height}]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    for {set x $lx} {$x < $ux} {set x [expr {$x + 20.0}]} {
        lappend points [list $x $y]
    }
    lappend points [list $ux $y]
}

proc reach_of {x y place} {
    global cluster_width row_height
    lassign $place cx cy
    set dx [expr {$x < $cx ? $cx - $x : ($x > $cx + $cluster_width ? $x - $cx - $cluster_width : 0.0)}]
    set dy [expr {$y < $cy ? $cy - $y : ($y > $cy + $row_height ? $y - $cy - $row_height : 0.0)}]
    expr {$dx + $dy}
}

# A finer central grid, step by step, until the count is met
set step 1
while 1 {
    set places {}
    # Along each band: clusters on its middle row, close enough along x
    # that the band's farthest rows stay in reach
    foreach strip $strips {
        lassign $strip lx ly ux uy
        set half [expr {0.5 * ($uy - $ly)}]
        set pitch [expr {max(100.0, 2.0 * ($plan_reach - $half))}]
        set count [expr {max(1, int(ceil(($ux - $lx) / $pitch)))}]
        set y [row_of [expr {0.5 * ($ly + $uy)}]]
        for {set k 0} {$k < $count} {incr k} {
            set x [expr {$lx + ($k + 0.5) * ($ux - $lx) / $count - 0.5 * $cluster_width}]
            set place [free_near $x $y]
            if {$place ne {}} {
                lappend places $place
            }
        }
    }
    # A grid over the central region, square cells of the same reach
    set width [expr {$central_ux - $central_lx}]
    set height [expr {$core_uy - $core_ly}]
    set columns [expr {max(1, int(ceil($width / $plan_reach))) + $step - 1}]
    set rows [expr {max(1, int(ceil($height / $plan_reach))) + 2 * ($step - 1)}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$central_lx + ($column + 0.5) * $width / $columns - 0.5 * $cluster_width}]
            set y [row_of [expr {$core_ly + ($row + 0.5) * $height / $rows}]]
            set place [free_near $x $y]
            if {$place ne {}} {
                lappend places $place
            }
        }
    }
    # Any row point still out of reach gets a cluster of its own
    set added 0
    foreach point $points {
        lassign $point x y
        set covered 0
        foreach place $places {
            if {[reach_of $x $y $place] <= $plan_reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            set place [free_near [expr {$x - 0.5 * $cluster_width}] $y]
            if {$place eq {}} {
                error [format "spares: no free place for a cluster near (%.1f, %.1f)" $x $y]
            }
            lappend places $place
            incr added
        }
    }
    if {[llength $places] >= $wanted} {
        break
    }
    incr step
}

set sites {}
set index 0
foreach place [lsort -unique $places] {
    lassign $place x y
    lappend sites [list $index [expr {int(round(($y - $core_ly) / $row_height))}] $x $y]
    incr index
}
set spare_layout_text [format "%d strips and a %d x %d central grid, %d for reach, density step %d" \
    [llength $strips] $columns $rows $added $step]

# Spare cells for changes in metal only

# Clusters stand on a regular grid over the rows, clear of the macros, their
# halos and the keep-out, and together hold about 1% of the cell area. Every
# input is tied low through a tie cell of the cluster, so a spare flop sits
# in reset. Outputs stay open. Gates and their ties are dont_touch so that
# repair leaves them alone; the flop and its tie are not, since the tree
# builder stops on a dont_touch register.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cell area before the spares
set cell_area 0.0
set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend blocked [list \
            [expr {[$box xMin] / double($dbu) - $macro_halo_x}] [expr {[$box yMin] / double($dbu) - $macro_halo_y}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo_x}] [expr {[$box yMax] / double($dbu) + $macro_halo_y}]]
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set cluster_width 0.0
foreach {kind ties} $spare_cluster {
    set cluster_width [expr {$cluster_width + [[$db findMaster sg13g2_$kind] getWidth] / double($dbu)}]
}
set tie_master [$db findMaster $spare_tie_master]
set tie_groups [lsort -unique [dict values $spare_cluster]]
set cluster_width [expr {$cluster_width + [llength $tie_groups] * [$tie_master getWidth] / double($dbu)}]
set cluster_area [expr {$cluster_width * $row_height}]
set wanted [expr {int(ceil($spare_area_share * $cell_area / $cluster_area))}]

# Free sites for a cluster, that is inside the core and outside the keep-out
# and the macro halos
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
lappend blocked [list [expr {$core_ux - $keepout}] [expr {$core_uy - $keepout}] $core_ux $core_uy]

proc cluster_is_free {x y} {
    global blocked cluster_width row_height core_lx core_ly core_ux core_uy
    set ux [expr {$x + $cluster_width}]
    set uy [expr {$y + $row_height}]
    if {$x < $core_lx || $y < $core_ly || $ux > $core_ux || $uy > $core_uy} {
        return 0
    }
    foreach box $blocked {
        lassign $box lx ly bx by
        if {$x < $bx && $ux > $lx && $y < $by && $uy > $ly} {
            return 0
        }
    }
    return 1
}

if {$spare_layout eq "grid"} {
    # The coarsest square grid, at 1.5:1 like the core, that still gives the
    # wanted count
    set columns 4
    while 1 {
        set rows [expr {max(2, int(round($columns / 1.5)))}]
        set pitch_x [expr {($core_ux - $core_lx) / double($columns)}]
        set pitch_y [expr {($core_uy - $core_ly) / double($rows)}]
        set sites {}
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x [expr {$core_lx + ($column + 0.5) * $pitch_x - 0.5 * $cluster_width}]
                set y [expr {$core_ly + floor((($row + 0.5) * $pitch_y) / $row_height) * $row_height}]
                if {[cluster_is_free $x $y]} {
                    lappend sites [list $column $row $x $y]
                }
            }
        }
        if {[llength $sites] >= $wanted} {
            break
        }
        incr columns
    }
    set spare_layout_text "on a $columns x $rows grid"
} else {
    source flow/spares_bands.tcl
}

# Clusters
set made 0
foreach site $sites {
    lassign $site column row x y
    set prefix [format "%sc%02d_r%02d" $spare_prefix $column $row]
    set held {}
    set tie_net {}
    foreach group $tie_groups {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$group]
        set net [odb::dbNet_create $block ${prefix}_lo_$group]
        [$tie findITerm L_LO] connect $net
        dict set tie_net $group [list $tie $net]
    }
    set left $x
    foreach {kind group} $spare_cluster {
        set master [$db findMaster sg13g2_$kind]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        lassign [dict get $tie_net $group] tie net
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [$master getWidth] / double($dbu)}]
        if {![string match dfrbp* $kind]} {
            lappend held $inst $tie $net
        }
        incr made
    }
    foreach group $tie_groups {
        lassign [dict get $tie_net $group] tie net
        $tie setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED
        set left [expr {$left + [$tie_master getWidth] / double($dbu)}]
        incr made
    }
    foreach object [lsort -unique $held] {
        $object setDoNotTouch 1
    }
}

puts [format "spares: %d clusters, %s, %d cells, %.0f um2 for %.0f um2 of cells (%.2f%%)" \
    [llength $sites] $spare_layout_text $made [expr {[llength $sites] * $cluster_area}] $cell_area \
    [expr {100.0 * [llength $sites] * $cluster_area / $cell_area}]]

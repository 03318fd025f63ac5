# Floorplan: outline, macro columns, keep-out, pins and tracks

source flow/config.tcl
set_thread_count $flow_threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design cse_top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "expected 8 instances of $sram_master, found [llength $macros]"
}

# Outline, fixed at RTL freeze. Utilization counts cells and macros over the
# core less the keep-out, and must stay in its band, since a netlist that
# has grown or shrunk needs a new plan rather than a new outline.
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin_east}]
set die_uy [expr {$core_uy + $core_margin_north}]
set usable [expr {$core_width * $core_height - $keepout * $keepout}]
set start_utilization [expr {($cell_area + $macro_area) / $usable}]
puts [format "floorplan: starting utilization %.2f%% of %.0f um2" [expr {100.0 * $start_utilization}] $usable]
lassign $utilization_band utilization_min utilization_max
if {$start_utilization < $utilization_min || $start_utilization > $utilization_max} {
    error [format "starting utilization %.2f%% is outside %.0f%% to %.0f%%" \
        [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization_min}] [expr {100.0 * $utilization_max}]]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Macro columns. Each is filled from its top down with macros, bands and
# gaps, as the implementation lists them. The west column starts below the
# north edge and ends above the west pins' own stretch, the east column
# starts below the keep-out. A band is the same width under either rule:
# shared gives every band the width that fills the east column, own gives
# each column the width that fills it.
set column_x(west) $core_lx
set column_x(east) [expr {$core_lx + [snap [expr {$core_width - $macro_width}] $site_width]}]
set column_top(west) [expr {$core_uy - $column_gap}]
set column_top(east) [expr {$core_uy - $keepout - $column_gap}]
set column_room(west) [expr {$core_height - $west_pin_room - $column_gap}]
set column_room(east) [expr {$core_height - $keepout - $column_gap}]

proc column_parts {order} {
    set macros 0
    set bands 0
    set gaps 0
    foreach item $order {
        switch -- $item {
            band { incr bands }
            gap { incr gaps }
            R0 - MX {}
            default { incr macros }
        }
    }
    list $macros $bands $gaps
}
proc column_band {column} {
    global macro_columns column_room macro_height pair_gap row_height
    lassign [column_parts [dict get $macro_columns $column]] count bands gaps
    snap [expr {($column_room($column) - $count * $macro_height - $gaps * $pair_gap) / $bands}] $row_height
}
dict for {column order} $macro_columns {
    set band($column) [column_band [expr {$band_rule eq "shared" ? "east" : $column}]]
    lassign [column_parts $order] count bands gaps
    set used [expr {$count * $macro_height + $bands * $band($column) + $gaps * $pair_gap}]
    if {$band($column) < $band_min || $used > $column_room($column) + 1e-6} {
        error "$column column: bands of [format %.1f $band($column)] um do not fit, [format %.1f $used] um in [format %.1f $column_room($column)] um"
    }
    set column_used($column) $used
}

foreach inst $macros {
    regexp {(u_pss_bank\d|u_sss_bank|u_pbch_ring\d)} [$inst getName] -> wrapper
    set macro_of($wrapper) [$inst getName]
}
dict for {column order} $macro_columns {
    set top $column_top($column)
    foreach item $order {
        switch -- $item {
            band { set top [expr {$top - $band($column)}] }
            gap { set top [expr {$top - $pair_gap}] }
            R0 - MX { place_macro -macro_name $macro_of($wrapper) -location [list $column_x($column) $y] \
                          -orientation $item -exact }
            default {
                set wrapper $item
                set y [expr {$top - $macro_height}]
                set top $y
            }
        }
    }
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# Keep-out for the baseband PLL, closed to cells and to every layer we use
set keepout_lx [expr {$core_ux - $keepout}]
set keepout_ly [expr {$core_uy - $keepout}]
create_blockage -region [list $keepout_lx $keepout_ly $core_ux $core_uy]
foreach name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer \
        [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] \
        [expr {round($die_ux * $dbu)}] [expr {round($die_uy * $dbu)}]
}

# Rows stop at the macro halos and at the keep-out
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set keepout_lx_dbu [expr {round($keepout_lx * $dbu)}]
set keepout_ly_dbu [expr {round($keepout_ly * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_ly_dbu || [$box xMax] <= $keepout_lx_dbu} {
        continue
    }
    lassign [$row getOrigin] x y
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($keepout_lx_dbu - $x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
    }
}

# Tracks on the cells' grid, which starts at the core's corner
set track_x_offset [expr {(round($core_lx * $dbu) % round(0.48 * $dbu)) / double($dbu)}]
set track_y_offset [expr {(round($core_ly * $dbu) % round(0.42 * $dbu)) / double($dbu)}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $name -x_offset $track_x_offset -x_pitch 0.48 -y_offset $track_y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Pins. West, below the west column: the sample port over the test pins,
# and the lowest stretch kept for the scan ports that scan insertion adds.
# South: status, then the RE link with core_clk, then the soft bits, which
# end short of the east column.
proc west {heights} {
    join $heights -
}
set_io_pin_constraint -region left:[west $west_sample_pins] \
    -pin_names {rf_clk rf_rst_n smp_valid smp_i[*] smp_q[*]}
set_io_pin_constraint -region left:[west $west_test_pins] \
    -pin_names {scan_clk test_mode scan_en}

proc south {share} {
    global core_lx core_width
    format %.2f [expr {$core_lx + $share * $core_width}]
}
set softbit_end [expr {$column_x(east) - 20.0}]
set_io_pin_constraint -region bottom:[south [lindex $status_pins 0]]-[south [lindex $status_pins 1]] \
    -pin_names {st_valid st_data[*] st_ready}
set_io_pin_constraint -region bottom:[south [lindex $link_pins 0]]-[south [lindex $link_pins 1]] \
    -pin_names {core_clk core_rst_n re_valid re_data[*] re_ready}
set_io_pin_constraint -region bottom:[south $softbit_start]-$softbit_end \
    -pin_names {sb_valid sb_data[*] sb_ready}
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_south

# Record of the derivation
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, keep-out %.2f um" \
    $cell_area $macro_area $core_width $core_height $keepout]
dict for {column order} $macro_columns {
    puts [format "floorplan: %s column, bands %.2f um, %.2f of %.2f um" $column $band($column) $column_used($column) $column_room($column)]
}

write_db $::env(STAGE_OUT)

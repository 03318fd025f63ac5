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
set die_ux [expr {$core_ux + $core_margin_x}]
set die_uy [expr {$core_uy + $core_margin_y}]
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

# Bands. A column holds two facing pairs, each pair sharing one band, below
# the keep-out in the east and below the north edge in the west.
set column_room [expr {$core_height - $keepout}]
set band [expr {($column_room - 4 * $macro_height - $pair_gap - $column_gap) / 2.0}]
set band [snap $band $row_height]
set column_height [expr {4 * $macro_height + 2 * $band + $pair_gap + $column_gap}]
if {$band < $band_min || $column_height > $column_room + 1e-6} {
    error "bands of [format %.1f $band] um do not fit: column [format %.1f $column_height] um in [format %.1f $column_room] um"
}

# Macro columns, from the top down: pins face south (R0) above each band
# and north (MX) below it.
set column_order {
    west {u_pss_bank0 R0 u_pss_bank1 MX u_pss_bank2 R0 u_pss_bank3 MX}
    east {u_pss_bank4 R0 u_sss_bank MX u_pbch_ring0 R0 u_pbch_ring1 MX}
}
set column_x(west) $core_lx
set column_x(east) [expr {$core_lx + [snap [expr {$core_width - $macro_width}] $site_width]}]
set column_top(west) [expr {$core_uy - $column_gap}]
set column_top(east) [expr {$core_uy - $keepout - $column_gap}]

foreach inst $macros {
    regexp {(u_pss_bank\d|u_sss_bank|u_pbch_ring\d)} [$inst getName] -> wrapper
    set macro_of($wrapper) [$inst getName]
}
dict for {column order} $column_order {
    set top $column_top($column)
    set slot 0
    foreach {wrapper orient} $order {
        set y [expr {$top - $macro_height}]
        place_macro -macro_name $macro_of($wrapper) -location [list $column_x($column) $y] \
            -orientation $orient -exact
        set top [expr {$y - ($slot % 2 == 0 ? $band : $pair_gap)}]
        incr slot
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

# Tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Pins. West, below the west column: the sample port over the test pins,
# and the lowest stretch kept for the scan ports that scan insertion adds.
# South: status, then the RE link with core_clk, then the soft bits, which
# end short of the east column.
set west_low [expr {$core_ly + 20.0 + $scan_port_stretch}]
set west_split [expr {$core_ly + 0.5 * $keepout}]
set west_high [expr {$core_ly + $keepout - 20.0}]
set_io_pin_constraint -region left:$west_split-$west_high \
    -pin_names {rf_clk rf_rst_n smp_valid smp_i[*] smp_q[*]}
set_io_pin_constraint -region left:$west_low-[expr {$west_split - 10.0}] \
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
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, keep-out %.2f um, band %.2f um, column %.2f of %.2f um" \
    $cell_area $macro_area $core_width $core_height $keepout $band $column_height $column_room]

write_db $::env(STAGE_OUT)

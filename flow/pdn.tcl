# Power grid: Metal1 rails, Metal5 straps, TopMetal1 straps as the supply pins

source flow/load.tcl

set block [ord::get_db_block]

# Supply connections of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Metal1 and Metal5 both run east-west, and the via stacks from
# the rails up to TopMetal1 pass through Metal5. Each Metal5 strap is
# therefore centred between two rails, on a pitch of whole rows, and is
# 1 um wide: at 2 um the stacks of the rails beside it found no room.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $m5_strap_width \
    -pitch $m5_strap_pitch -offset [expr {1.5 * $row_height - $m5_strap_width / 2.0}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width \
    -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4.0}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid. Metal5 stripes cross the macros' upright Metal4 supply pins.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# The grid must stop at the keep-out
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout {}
foreach obstruction [$block getObstructions] {
    lappend keepout [$obstruction getBBox]
}
set intruding 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            foreach area $keepout {
                if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
                    [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
                    incr intruding
                }
            }
        }
    }
}
if {$intruding > 0} {
    error "$intruding supply shapes reach into the keep-out"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(STAGE_OUT)

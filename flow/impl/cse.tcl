# Revision A (and B, its metal-only stepping): the block's own outline.
# These values rebuild release 1.3's layout byte for byte.

# Outline, fixed at RTL freeze: 52% starting utilization, 1.5:1, with a
# keep-out of a third of the core height
set core_width 2523.36
set core_height 1682.10
set keepout 563.22
set utilization_band {0.50 0.54}
# Margins from the die's edges to the core: west and south, east and north
set core_margin_x 10.08
set core_margin_y 11.34
set core_margin_east 10.08
set core_margin_north 11.34

# Macro columns, each from its top down: a macro and its orientation, then
# what lies below it, a band (which the pins of the macros on either side
# face) or a plain gap. R0 faces the pins south, MX north. The east column
# starts below the keep-out, the west one below the north edge.
set macro_columns {
    west {u_pss_bank0 R0 band u_pss_bank1 MX gap u_pss_bank2 R0 band u_pss_bank3 MX}
    east {u_pss_bank4 R0 band u_sss_bank MX gap u_pbch_ring0 R0 band u_pbch_ring1 MX}
}
# shared: every band takes the width that fills the east column.
# own: each column's bands fill that column, less west_pin_room below it.
set band_rule shared
set west_pin_room 0.0
set macro_halo_x 10.0
set macro_halo_y 20.0

# West pins, as heights above the die's south edge: the sample port and
# rf_clk, the test pins, and the scan ports that scan insertion adds from
# the lowest one up (scan_port_start above the core's south edge)
set west_sample_pins [list [expr {$core_margin_y + 0.5 * $keepout}] [expr {$core_margin_y + $keepout - 20.0}]]
set west_test_pins [list [expr {$core_margin_y + 20.0 + $scan_port_stretch}] [expr {$core_margin_y + 0.5 * $keepout - 10.0}]]
set scan_port_start 20.0

# South pins, as shares of the core width from its west edge; the soft bits
# end 20 um short of the east column
set status_pins {0.25 0.38}
set link_pins {0.44 0.56}
set softbit_start 0.60

# Spare clusters on the coarsest 1.5:1 grid that gives the wanted count
set spare_layout grid

# Port diodes go in before the repair that buffers ports held by case
# analysis, as released: test_mode's diode therefore sits behind its buffer.
set port_diode_order before_repair

# The synchronized resets reach their flops through the repair step's
# buffering, as released
set reset_tree none

# Design repair with the library's own limits, on placement estimates only
set repair_design_options {}
set route_repair_design 0

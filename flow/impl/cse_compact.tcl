# cse_compact: revision B's function on the compact outline, built for
# core_clk at 8.138 ns from the first placement

# Outline: 1.5:1 at 65% starting utilization, cells and macros over the
# core less the keep-out, with revision A's keep-out, because the PLL and
# its guard ring keep their size. 398 rows of 3.78 um and 4,702 sites of
# 0.48 um, in a die of 2,267.04 x 1,515.78 um: 10.08 um of margin across
# and 11.34 um down, half of revision A's. The core's corner must lie on
# the site and row grid from the die's origin, so the margins are split
# unevenly: two rows south, where most pins are, and one north; 11 sites
# west and 10 east.
set core_width 2256.96
set core_height 1504.44
set keepout 563.22
set utilization_band {0.63 0.67}
set core_margin_x 5.28
set core_margin_y 7.56
set core_margin_east 4.80
set core_margin_north 3.78

# Two four-macro columns need 965.4 um below the keep-out, which has
# 941.2 um. The five PSS banks stand in the west column (two facing pairs,
# and bank 4 facing its own band), so that the accumulator's traffic stays
# on one side. The SSS bank and the two PBCH rings, a facing pair, stand in
# the east column below the keep-out.
set macro_columns {
    west {u_pss_bank0 R0 band u_pss_bank1 MX gap u_pss_bank2 R0 band u_pss_bank3 MX gap u_pss_bank4 R0 band}
    east {u_sss_bank R0 band u_pbch_ring0 R0 band u_pbch_ring1 MX}
}
set band_rule own
# The 46 west pins (sample port, rf_clk, test and scan ports) at 2.52 um
# need their own stretch below the west column
set west_pin_room 150.0
set macro_halo_x 10.0
set macro_halo_y 20.0

# West pins, as heights above the die's south edge, inside the stretch
# below the west column: scan ports from 20 um above the core's edge, then
# the test pins, then the sample port and rf_clk
set west_sample_pins [list [expr {$core_margin_y + 78.0}] [expr {$core_margin_y + 148.0}]]
set west_test_pins [list [expr {$core_margin_y + 64.0}] [expr {$core_margin_y + 74.0}]]
set scan_port_start 20.0

set status_pins {0.25 0.38}
set link_pins {0.44 0.56}
set softbit_start 0.60

# Spare clusters along every band and on a grid over the central region,
# with every row within spare_reach (Manhattan) of a cluster
set spare_layout bands
set spare_reach 250.0

# Port diodes go in after the repair that buffers the ports, so that every
# input port's own net carries its diode
set port_diode_order after_repair

# The synchronized resets reach their flops through a buffer tree that the
# flow plans: the flops are clustered by place, reset_tree_fanout at most a
# buffer, the same depth to every flop
set reset_tree planned
set reset_tree_roots {u_core_reset_sync u_rf_reset_sync}
set reset_tree_fanout 8
set reset_tree_leaf_buffer sg13g2_buf_4
set reset_tree_buffer sg13g2_buf_8

# A_CLK leads on global routes. The first compact build's routed leads came
# out 0.03 to 0.11 ns below their estimates (bank 4 fell to 0.739 ns), more
# than revision A's 0.01 to 0.05, because the west banks' clock branches
# run past the crowded band mouths. The aim is raised to match.
set sram_clock_aim {0.84 1.02}

# Design repair with margins, and once more on the global routes. In the
# first compact build eleven result words of the PSS engines, which detour
# round the west column, reached 369 fF at sign-off's slow corner against
# the library's 300 fF, where placement estimates had them below it.
set repair_design_options {-cap_margin 20 -slew_margin 20}
set route_repair_design 1

# Figurine-CSE layout settings, by stage

# Kit. Cell views as the OpenROAD platform packs them, which sign-off reads
# too. The SRAM's Liberty comes from the kit itself, because the platform's
# copy limits A_DOUT to 6.4e-14 pF where the kit gives 0.064 pF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram_master.lef]
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set layer_rc $platform/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48
set flow_threads 4

# Floorplan, shared by every implementation: the macro, the gaps between
# macros, the band floor, the keep-out layers and the pin layers. The
# outline, the macro columns and the pins are each implementation's own.
set macro_width 784.48
set macro_height 191.34
set column_gap 10.0
set pair_gap 10.0
set band_min 90.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set signal_layers Metal2-Metal5
set pin_layer_south Metal2
set pin_layer_west Metal3

# Power grid
set rail_width 0.44
set m5_strap_width 1.0
set m5_strap_pitch 52.92
set tm1_strap_width 5.0
set tm1_strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 20.16

# Scan
set scan_chains 8
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_master sg13g2_dllrq_1
set clock_gate_master sg13g2_slgcp_1
set scan_port_stretch 60.0
set scan_port_pitch 2.52
set tie_high_master sg13g2_tiehi

# Placement
set place_density 0.60
set read_net_weight 8
set place_seed 1
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp
}

# Spare cells, by kind and tie group, for changes in metal only. No tie
# drives more than eight inputs, the library's fanout limit.
set spare_prefix spare_
set spare_area_share 0.01
set spare_tie_master sg13g2_tielo
set spare_cluster {
    inv_1 0 inv_4 0 buf_1 0 buf_4 0 nand2_1 0
    nor2_1 1 a21oi_1 1 o21ai_1 1
    mux2_1 2
    dfrbp_1 3
}

# Global route estimate at placement
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.15
set clock_buffer sg13g2_buf_8
set clock_root_cell sg13g2_mux2_2
set clock_chain_step 350.0
# A_CLK must lead each of the macro's input flops by 0.75 to 1.0 ns at
# slow. With its write data behind a gate of their own, the input flops of
# one macro spread over up to 0.18 ns in the global-route estimates, more
# than an aim of 0.85 to 1.0 holds, and two macros ended above 1.0. The aim
# is therefore 0.80 to 1.0. Routed leads came out 0.01 to 0.05 ns below
# their estimates in the first build of release 1.2 (0.11 ns in release 1.0).
set sram_clock_aim {0.80 1.0}
set sram_clock_fine_cell sg13g2_buf_2
set test_clock_delay_cell sg13g2_dlygate4sd3_1
set test_clock_fine_cell sg13g2_buf_2
set test_clock_tolerance 0.05

# Repair after the tree. Hold repair aims at 0.12 ns because routing and
# the spare cells took 20 ps of a 0.1 ns aim, and the fast corner's hold
# must keep the 0.09 ns that the first signed-off layout had.
set setup_margin 0.0
set hold_margin 0.12

# Routing
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The implementation's own settings, read last so that they decide: the
# outline, keep-out and utilization band, the macro columns and pins, the
# spare layout, the order of the port diodes and the reset distribution.
# FLOW_IMPL names the file under flow/impl, revision A's (cse) by default.
set flow_impl [expr {[info exists ::env(FLOW_IMPL)] && $::env(FLOW_IMPL) ne "" ? $::env(FLOW_IMPL) : "cse"}]
source [file join [file dirname [info script]] impl $flow_impl.tcl]

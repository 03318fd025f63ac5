# Synthesis of cse_top at the slow corner

set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set_thread_count $::env(SYNTH_THREADS)

# Libraries, macro last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# Scan flops come in at layout, clock gates only from the RTL, and dfrbp_2
# is barred as in the platform. Decap, fill and antenna cells are no logic.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_dl*
}

# Sources
set sources [split [string trim [read [open $::env(SYNTH_FILES)]]] "\n"]
read_rtl -top cse_top -parameter CORR_LANES=$::env(CORR_LANES) {*}$sources

# Design rules
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers
set_keep_hierarchy {
    cse_sample_cdc cse_front_end cse_pss_corr cse_pss_accum cse_sss cse_pbch cse_pkt_ctrl
}

# Constraints at the ECO period
set cse_core_period 8.138
read_sdc -read_dir /opt/signoff constraints/cse_func.sdc

synthesize -stages $out/stages

# Results
write_netlist $out/cse_top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt

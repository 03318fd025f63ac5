# Synthesis at the slow corner: one unit of cse_top, or the top itself with
# its units as black boxes

set out $::env(SYNTH_DIR)
set unit $::env(SYNTH_UNIT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set_thread_count $::env(SYNTH_THREADS)

# Libraries, macro last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# Scan flops come in at layout, and dfrbp_2 is barred as in the platform.
# Every clock gate is sg13g2_slgcp_1, whose test enable (SCE) lgcp_1 lacks.
# Decap, fill and antenna cells are no logic.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_dl*
}

# Sources. gatesyn infers no clock gate for a register whose clock passes a
# mux (SEQ-011: "no enable can be taken"), and the root muxes of cse_top
# pass every clock of the block. So each unit is built on its own, with its
# clocks at its ports, and the top takes the units as black boxes.
set sources [split [string trim [read [open $::env(SYNTH_FILES)]]] "\n"]
if {$unit eq "cse_top"} {
    set boxes {}
    foreach name $::env(SYNTH_UNITS) {
        lappend boxes -blackbox $name
    }
    read_rtl -top cse_top -parameter CORR_LANES=$::env(CORR_LANES) {*}$boxes {*}$sources
} elseif {$unit in {cse_pss_corr cse_pkt_ctrl}} {
    read_rtl -top $unit -parameter CORR_LANES=$::env(CORR_LANES) {*}$sources
} else {
    read_rtl -top $unit {*}$sources
}

# Design rules
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

# Constraints at the ECO period. A unit has no constraints of its own: all
# its clocks take the core period, with its inputs and outputs at a fifth
# of it.
set cse_core_period 8.138
if {$unit eq "cse_top"} {
    read_sdc -read_dir /opt/signoff constraints/cse_func.sdc
    synthesize -stages $out/stages
} else {
    # Clock gates for groups of bits that share an enable. With a weight on
    # power, gatesyn puts one gate in front of a whole group and leaves the
    # tree behind it to layout, where without one it takes a gate for each
    # eight flops at most.
    #
    # cse_sss is built without the weight, and its back-walk registers (14
    # bits) keep their multiplexers. With the weight gatesyn lets small
    # sets of its control registers share gates, and with those or the
    # back-walk registers behind gates eqcheck finds no relation between
    # the unit's registers (exit 2). Built so, the unit proves.
    set power [list -power $::env(SYNTH_POWER)]
    set except {}
    if {$unit eq "cse_sss"} {
        set power {}
        set except [list -except {back_state* back_write_row*}]
    }
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_BITS) {*}$except
    synthesize -period $cse_core_period {*}$power -stages $out/stages
    write_hints $out/hints
}

# Results
write_netlist $out/$unit.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt

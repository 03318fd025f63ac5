# Figurine-CSE, scan capture mode

# scan_clk
set scan_period 20.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# One scan_clk pulse clocks the core and rf trees alike, and every scan flop
# loads its functional input, so paths between the two trees are timed here
# for setup and hold. Neither other mode checks their hold.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester budget, a fifth of the period each way
set scan_edge [at_mean_arrival scan_clk]
set tester_delay [expr {0.2 * $scan_period}]

# Functional ports and resets
set data_inputs [get_ports {core_rst_n rf_rst_n smp_valid smp_i[*] smp_q[*] re_valid re_data[*] st_ready sb_ready}]
set data_outputs [get_ports {re_ready st_valid st_data[*] sb_valid sb_data[*]}]
set_input_delay {*}$scan_edge -max $tester_delay $data_inputs
set_input_delay {*}$scan_edge -min 0.0 $data_inputs
set_output_delay {*}$scan_edge -max $tester_delay $data_outputs
set_output_delay {*}$scan_edge -min 0.0 $data_outputs

# Scan chains, present once scan insertion has run
set scan_inputs [get_ports -quiet {scan_in[*]}]
set scan_outputs [get_ports -quiet {scan_out[*]}]
if {[llength $scan_inputs]} {
    set_input_delay {*}$scan_edge -max $tester_delay $scan_inputs
    set_input_delay {*}$scan_edge -min 0.0 $scan_inputs
}
if {[llength $scan_outputs]} {
    set_output_delay {*}$scan_edge -max $tester_delay $scan_outputs
    set_output_delay {*}$scan_edge -min 0.0 $scan_outputs
}

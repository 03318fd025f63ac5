# Figurine-CSE, functional mode

# Synthesis and timing repair set cse_core_period to 8.138 ns beforehand, so
# that the base layout keeps the margin for the 122.88 MHz ECO. Sign-off reads
# the file as it stands and times 118.75 MHz.
if {![info exists cse_core_period]} {
    set cse_core_period 8.421
}

# core_clk
create_clock -name core_clk -period $cse_core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {ceil($cse_core_period * 30.0) / 1000.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# rf_clk
create_clock -name rf_clk -period 32.552 [get_ports rf_clk]
set_clock_uncertainty -setup 0.977 [get_clocks rf_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rf_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The root muxes pass core_clk and rf_clk, and every scan flop loads its
# functional input. scan_clk is not defined in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# RE link
set core_edge [at_mean_arrival core_clk]
set re_inputs [get_ports {re_valid re_data[*]}]
set_input_delay {*}$core_edge -max 3.7 $re_inputs
set_input_delay {*}$core_edge -min 0.0 $re_inputs
set_output_delay {*}$core_edge -max 3.7 [get_ports re_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports re_ready]

# Status and soft-bit links
set link_inputs [get_ports {st_ready sb_ready}]
set link_outputs [get_ports {st_valid st_data[*] sb_valid sb_data[*]}]
set_input_delay {*}$core_edge -max 4.0 $link_inputs
set_input_delay {*}$core_edge -min 0.0 $link_inputs
set_output_delay {*}$core_edge -max 4.0 $link_outputs
set_output_delay {*}$core_edge -min 0.0 $link_outputs

# Sample port
set rf_edge [at_mean_arrival rf_clk]
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$rf_edge -max 13.0 $sample_inputs
set_input_delay {*}$rf_edge -min 0.0 $sample_inputs

# core_rst_n comes from the modem unsynchronized and is sampled by the first
# flop of the core reset synchronizer. Bound its wire to one core period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $cse_core_period
set_false_path -hold -from [get_ports core_rst_n]

# rf_rst_n asserts asynchronously at the rf reset synchronizer and is released
# through it, so only its recovery is timed, against one core period.
set_max_delay -ignore_clock_latency -from [get_ports rf_rst_n] $cse_core_period
set_false_path -hold -from [get_ports rf_rst_n]

# The sample FIFO's Gray pointers and data, the synchronized reset flags and
# the scan lockup latches cross between the asynchronous core and rf clocks
# into two-flop synchronizers or qualified words. Bound each crossing to one
# core period, so that a pointer never arrives a cycle after its data.
set_max_delay -ignore_clock_latency -from [get_clocks rf_clk] -to [get_clocks core_clk] $cse_core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rf_clk] $cse_core_period
set_false_path -hold -from [get_clocks rf_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rf_clk]

# Scan insertion adds scan_in and scan_out. Only the tester drives and
# reads them, in the test modes, which time them. Here their wires are only
# bounded to one core period.
set scan_inputs [get_ports -quiet {scan_in[*]}]
set scan_outputs [get_ports -quiet {scan_out[*]}]
if {[llength $scan_inputs]} {
    set_max_delay -ignore_clock_latency -from $scan_inputs $cse_core_period
}
if {[llength $scan_outputs]} {
    set_max_delay -ignore_clock_latency -to $scan_outputs $cse_core_period
}

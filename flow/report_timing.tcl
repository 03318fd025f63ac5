# Placed timing at the slow corner, before the clock tree

source flow/load.tcl

set cse_core_period $::env(CORE_PERIOD)
read_sdc constraints/cse_func.sdc
estimate_parasitics -placement

puts "core_clk period $cse_core_period ns"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3

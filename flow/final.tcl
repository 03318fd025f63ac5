# Views of the routed block: database, DEF, netlist and parasitics

source flow/load.tcl

write_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)

# The database and DEF are written first, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(FINAL_SPEF)

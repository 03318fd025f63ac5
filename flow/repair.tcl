# Timing repair on the built tree, in every mode at both corners

source flow/load_modes.tcl

# Port budgets follow the tree, so the constraints are read with the tree
# built. Repair aims at the 122.88 MHz period, which leaves 0.283 ns of
# setup margin at 118.75 MHz for the ECO.
set ::clock_tree_built 1
set cse_core_period 8.138
foreach mode {func shift capture} {
    add_mode $mode
}
set_dont_use $dont_use_cells
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Every port that switches meets a buffer of its own, and repair then
# mends slew, capacitance and fanout, with the buffer tree of scan_en.
buffer_ports

# The chip reaches our inputs with long wires on any of Metal1 to Metal5,
# so each input's first cell gets a diode beside it on the port's net.
# With port_diode_order after_repair, the diodes go in once repair has
# buffered the ports held by case analysis too, so that each sits on its
# port's own net; before_repair is release 1.3's order.
proc place_port_diodes {} {
    global antenna_diode
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $antenna_diode]
    set diodes 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 0} {
            error "input [$bterm getName] drives no cell"
        }
        set first [[lindex $loads 0] getInst]
        set name port_diode_[regsub -all {\[([0-9]+)\]} [$bterm getName] {_\1}]
        set diode [odb::dbInst_create $block $diode_master $name]
        [$diode findITerm A] connect $net
        lassign [$first getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        $diode setDoNotTouch 1
        incr diodes
    }
    puts "port diodes: $diodes"
}
if {$port_diode_order eq "before_repair"} {
    place_port_diodes
}

repair_design -case_ports {*}$repair_design_options

if {$port_diode_order eq "after_repair"} {
    place_port_diodes
}

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "after repair"
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT)
write_def $::env(DEF_OUT)

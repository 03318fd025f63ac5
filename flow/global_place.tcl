# First global placement, which gives the scan chains their order

source flow/load.tcl

set cse_core_period 8.138
read_sdc constraints/cse_func.sdc
set_dont_use $dont_use_cells

# The buffers of synthesis were chosen before cells had places. Repair
# builds them anew on the placement, with shorter wires.
remove_buffers

# Read data leaves an SRAM about 6.8 ns after the clock at the slow corner,
# so its flop belongs at the pin and the long wire after the flop. Heavier
# A_DOUT nets pull each read flop to its macro.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setWeight $read_net_weight
        }
    }
}

global_placement -density $place_density -random_seed $place_seed

write_db $::env(STAGE_OUT)

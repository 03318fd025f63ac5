# Scan insertion: mux-D twins for every flop, and the scan ports

source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flop swap. The twins have two more pins, which swapMaster refuses, so each
# flop is rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
set left [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_df}]]
if {$left > 0} {
    error "$left flops have no scan twin"
}
puts "scan: $swapped flops swapped to their scan twins"

# Clock gates that synthesis inferred come with their test enable tied low.
# In shift every gate must pass the clock, as the RTL's own gates do, so
# their test enable joins scan_en. A tie cell left without a load goes.
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    set source [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$net ne "NULL" && ($source eq "NULL" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]])} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $net
    }
}
puts "scan: $opened clock gates take scan_en as their test enable"

# Scan ports, on the lowest stretch of the west edge
set core [$block getCoreArea]
set y [expr {[$core yMin] / double($dbu) + $scan_port_start}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach {base direction} {scan_in INPUT scan_out OUTPUT} {
        set name "$base\[$chain\]"
        set net [odb::dbNet_create $block $name]
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType $direction
        $bterm setSigType SIGNAL
        place_pin -pin_name $name -layer $pin_layer_west -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y + $scan_port_pitch}]
    }
}

write_db $::env(STAGE_OUT)

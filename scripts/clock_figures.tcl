# Clock insertion delay, skew and SRAM clock advance of a layout with its tree

source flow/config.tcl

set corner $::env(CLOCK_CORNER)
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner"
}

# Layout
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
if {[info exists ::env(CLOCK_ODB)] && $::env(CLOCK_ODB) ne ""} {
    read_db $::env(CLOCK_ODB)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(CLOCK_DEF)
}
read_sdc constraints/cse_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"

    # Every net that a cell drives must have its wires. A SPEF whose names
    # the reader does not match leaves nets bare, and arrivals early. An
    # open output, such as a spare cell's, drives no net.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed pins partial]} {
        error "cannot read the parasitic annotation report"
    }
    set bare 0
    foreach pin [split [string trim $pins] "\n"] {
        set pin [string trim $pin]
        if {$pin eq ""} {
            continue
        }
        set slash [string last / $pin]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
            incr bare
        }
    }
    if {$bare + $partial > 0} {
        error "$bare drivers without and $partial with partial parasitics from $::env(CLOCK_SPEF)"
    }
} else {
    source $layer_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
sta::find_timing
puts "corner $corner, late rising arrivals with the constraints' derates, parasitics $parasitics"

proc rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock arrives at [get_full_name $pin]"
    }
    sta::time_sta_ui [$path arrival]
}

proc summary {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Insertion delay and skew at the registers of each domain. The SRAMs are
# sinks of core_clk too, and are reported apart below.
set registers {}
foreach clock {core_clk rf_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set instance [$pin instance]
        if {[get_property $instance ref_name] eq $sram_master} {
            continue
        }
        dict set registers [get_full_name $instance] [get_full_name $pin]
        lappend arrivals [rise_arrival $pin]
    }
    if {[llength $arrivals] == 0} {
        error "no registers on $clock"
    }
    lassign [summary $arrivals] low mean high
    puts [format "%-8s %5d registers  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
        $clock [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}

# Registers behind a pin, through buffers and logic
proc driving_registers {pin} {
    global registers
    set found {}
    set seen {}
    set pending [list $pin]
    while {[llength $pending] > 0} {
        set pending [lassign $pending load]
        foreach net [get_nets -quiet -of_objects $load] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set instance [$driver instance]
                set name [get_full_name $instance]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                if {[dict exists $registers $name]} {
                    dict set found $name [dict get $registers $name]
                } else {
                    lappend pending {*}[get_pins -of_objects $instance -filter "direction == input"]
                }
            }
        }
    }
    return $found
}

# SRAM clock advance: the arrival at each flop that drives a macro input,
# less the arrival at the macro's A_CLK
set advance_min 0.75
set advance_max 1.0
set outside 0
set macros [get_cells -filter "ref_name == $sram_master"]
if {[llength $macros] != 8} {
    error "expected 8 instances of $sram_master, found [llength $macros]"
}
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set name [get_full_name $macro]
    regexp {(u_pss_bank\d|u_sss_bank|u_pbch_ring\d)} $name -> wrapper
    set clock_pin [get_pins $name/A_CLK]
    set clock_arrival [rise_arrival $clock_pin]
    set drivers {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {A_CLK A_BIST_CLK}} {
            continue
        }
        set drivers [dict merge $drivers [driving_registers $pin]]
    }
    if {[dict size $drivers] == 0} {
        error "$wrapper: no register drives the macro inputs"
    }
    set advances {}
    set worst_low ""
    set worst_high ""
    dict for {flop pin} $drivers {
        set advance [expr {[rise_arrival [get_pins $pin]] - $clock_arrival}]
        lappend advances $advance
        if {$worst_low eq "" || $advance < [lindex $worst_low 0]} {
            set worst_low [list $advance $flop]
        }
        if {$worst_high eq "" || $advance > [lindex $worst_high 0]} {
            set worst_high [list $advance $flop]
        }
    }
    lassign [summary $advances] low mean high
    set verdict ""
    if {$corner eq "slow"} {
        set verdict [expr {$low >= $advance_min && $high <= $advance_max ? "  PASS" : "  FAIL"}]
        if {$verdict eq "  FAIL"} {
            incr outside
        }
    }
    puts [format "%-13s A_CLK %.3f ns  %4d input flops  advance min %.3f mean %.3f max %.3f ns%s" \
        $wrapper $clock_arrival [dict size $drivers] $low $mean $high $verdict]
    if {$verdict eq "  FAIL"} {
        puts [format "              earliest flop %s (%.3f), latest %s (%.3f)" \
            [lindex $worst_low 1] [lindex $worst_low 0] [lindex $worst_high 1] [lindex $worst_high 0]]
    }
}

# Utilization as the plan counts it: cells and macros over the core less
# the keep-out. Fill and decap cells are left out, since they only fill rows.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
        set keepout_area [expr {$keepout_area + double($dx) * $dy / $dbu / $dbu}]
    }
}
if {$keepout_area == 0.0} {
    error "no placement blockage found for the keep-out"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "utilization %.1f%% by the plan (cells %.0f um2, macros %.0f um2, core %.0f um2 less keep-out %.0f um2), %.1f%% over the whole core" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}] \
    $cell_area $macro_area $core_area $keepout_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

if {$outside > 0} {
    puts "FAIL: $outside macros with input flops outside an advance of $advance_min to $advance_max ns"
    exit 1
}
if {$corner eq "slow"} {
    puts "PASS: every macro's input flops $advance_min to $advance_max ns after its A_CLK"
}

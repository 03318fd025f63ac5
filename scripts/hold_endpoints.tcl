# Ten worst hold endpoints of one mode at the fast corner

source flow/config.tcl
set_thread_count $flow_threads

set mode $::env(HOLD_MODE)
set sdc $::env(HOLD_SDC)
set spef $::env(HOLD_SPEF)
set layout $::env(HOLD_LAYOUT)
foreach file [list $sdc $spef $layout] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# Layout at the fast corner
foreach lib $fast_libs {
    read_liberty $lib
}
read_db $layout
read_spef $spef

# The port budgets count from the tree's mean arrival, which needs the
# wires. Once the constraints have asked for an arrival, the timer keeps
# each net's reduced model and misses the set_load, so the parasitics are
# read a second time after the constraints.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# An open output, such as a spare cell's, drives no net and has nothing
# to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed pins partial]} {
    error "cannot read the parasitic annotation report"
}
set missing 0
set open 0
foreach pin [split [string trim $pins] "\n"] {
    set pin [string trim $pin]
    if {$pin eq ""} {
        continue
    }
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for the unannotated driver $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "no pin for the unannotated driver $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
        incr open
    } else {
        incr missing
    }
}
if {$missing + $open != $listed} {
    error "read $missing + $open of $listed unannotated drivers"
}
puts "parasitics: $open open outputs without a net"
if {$missing + $partial > 0} {
    error "$missing drivers without and $partial with partial parasitics from $spef"
}

# Worst path to every endpoint, ranked over all path groups
set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "no hold paths in mode $mode"
}
set rows {}
set seen {}
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $endpoint]} {
        continue
    }
    dict set seen $endpoint 1
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    lappend rows [list [get_property $path slack] $endpoint [get_full_name [get_property $path startpoint]] $clock]
}
set rows [lrange [lsort -real -index 0 $rows] 0 9]

set setup_paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
if {[llength $setup_paths] == 0} {
    error "no setup paths in mode $mode"
}
set setup [tcl::mathfunc::min {*}[lmap path $setup_paths {get_property $path slack}]]

# Table
set table [open $::env(HOLD_TABLE) w]
puts $table [format "mode %s, fast corner, worst setup slack %.3f ns" $mode $setup]
puts $table [format "%4s %9s  %-16s %s" rank "hold (ns)" clock "endpoint (from startpoint)"]
set rank 0
foreach row $rows {
    lassign $row slack endpoint startpoint clock
    puts $table [format "%4d %9.3f  %-16s %s (from %s)" [incr rank] $slack $clock $endpoint $startpoint]
}
close $table
puts "mode $mode: worst hold [format %.3f [lindex $rows 0 0]] ns of [llength $paths] paths, worst setup [format %.3f $setup] ns"

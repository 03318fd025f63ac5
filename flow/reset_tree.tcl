# A planned buffer tree for each synchronized reset. Sourced by the
# placement stage ahead of its timing-driven placement, while the reset
# nets still have no buffers, when the implementation sets reset_tree to
# planned.
#
# From the last stage of each reset synchronizer (reset_tree_roots), the
# nets that its value reaches through at most three logic cells and that
# load more than reset_tree_fanout pins are the reset nets: the logic
# reset behind the test-mode multiplexer, and the port reset. Their loads
# are split by place into groups of at most reset_tree_fanout, each group
# driven by a buffer at its centre, level by level, until one buffer is
# left, which the original driver drives. Every load is therefore the same
# number of buffers from the synchronizer. The tree's nets and buffers are
# dont_touch, so that repair neither strings buffers into them nor resizes
# them; the net from the driver to the root buffer stays open to repair.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc reset_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Split nodes ({x y iterm}) into at most ceil(n / fanout) groups of at
# most fanout, halving along the wider side of their spread
proc reset_groups {nodes count} {
    if {$count <= 1} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $nodes]
    set left_count [expr {$count / 2}]
    set split [expr {[llength $nodes] * $left_count / $count}]
    concat [reset_groups [lrange $sorted 0 [expr {$split - 1}]] $left_count] \
        [reset_groups [lrange $sorted $split end] [expr {$count - $left_count}]]
}

proc reset_tree_build {net tag} {
    global block db reset_tree_fanout reset_tree_leaf_buffer reset_tree_buffer
    set nodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend nodes [concat [reset_point $iterm] [list $iterm]]
    }
    set loads [llength $nodes]
    set level 0
    set buffers 0
    set held {}
    # Levels until one buffer is left
    while {$level == 0 || [llength $nodes] > 1} {
        set count [expr {([llength $nodes] + $reset_tree_fanout - 1) / $reset_tree_fanout}]
        set master [$db findMaster [expr {$level == 0 ? $reset_tree_leaf_buffer : $reset_tree_buffer}]]
        set next {}
        set index 0
        foreach group [reset_groups $nodes $count] {
            set name [format "reset_tree_%s_l%d_%04d" $tag [expr {$level + 1}] $index]
            set buffer [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $out
            set sx 0
            set sy 0
            foreach node $group {
                lassign $node x y iterm
                $iterm disconnect
                $iterm connect $out
                incr sx $x
                incr sy $y
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            lappend held $buffer $out
            lappend next [list $cx $cy [$buffer findITerm A]]
            incr index
            incr buffers
        }
        set nodes $next
        incr level
    }
    [lindex $nodes 0 2] connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    puts [format "reset tree: %s, %d loads, depth %d, %d buffers" [$net getName] $loads $level $buffers]
    return $level
}

# The reset nets of each synchronizer
set reset_nets {}
foreach root $reset_tree_roots {
    set last {}
    foreach inst [$block getInsts] {
        if {[string match "${root}.stage3*" [$inst getName]]} {
            lappend last $inst
        }
    }
    if {[llength $last] != 1} {
        error "reset tree: [llength $last] last stages match ${root}.stage3"
    }
    set frontier [list [[lindex $last 0] findITerm Q]]
    for {set step 0} {$step <= 3} {incr step} {
        set next {}
        foreach output $frontier {
            set net [$output getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$step > 0 && $loads > $reset_tree_fanout && [lsearch -exact $reset_nets $net] < 0} {
                lappend reset_nets $net
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [[$inst getMaster] isSequential]} {
                    continue
                }
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal]} {
                        lappend next $candidate
                    }
                }
            }
        }
        set frontier $next
    }
}
if {[llength $reset_nets] == 0} {
    error "reset tree: no reset net found behind $reset_tree_roots"
}
set tag 0
foreach net $reset_nets {
    reset_tree_build $net $tag
    incr tag
}

proc fail {message} {
    puts "clock latency FAIL: $message"
    exit 1
}
# The limits are judged at the slow aged corner; the fast unaged corner is
# reported beside it.
set ::env(MODE) func
if {![info exists ::env(CORNER)]} {
    set ::env(CORNER) slow
}
source scripts/flat_read.tcl
if {![info exists grade_fanout]} {
    fail "the grade set-up gave no fanout limit"
}

proc driver_of {pin} {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set driver ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
            set driver [[$edge from] pin]
        }
    }
    $edges finish
    return $driver
}

# A register clock pin driven straight from a port or a gate with more loads
# than the fanout limit means that no tree has been built.
set sinks [sta::all_registers -clock_pins]
set loads {}
foreach sink $sinks {
    set driver [driver_of $sink]
    if {$driver eq ""} {
        fail "[get_full_name $sink] has no clock driver"
    }
    dict lappend loads [get_full_name $driver] $sink
}
set widest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $loads] end-1]
set widest_loads [llength [dict get $loads $widest]]
if {$widest_loads > $grade_fanout} {
    fail "no clock tree: $widest drives $widest_loads register clock pins (fanout limit $grade_fanout)"
}

# Each sink is traced back to its clock port, and every driver on the way
# becomes a node of the tree with its late and early arrival of the edge that
# reaches the sink as a rise.
set parent {}
set children {}
set late {}
set early {}
set root {}
foreach sink $sinks {
    set node [get_full_name $sink]
    dict set late $node [get_property $sink arrival_max_rise]
    dict set early $node [get_property $sink arrival_min_rise]
    set pin $sink
    set edge rise
    while 1 {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            fail "the clock of $node comes from no port"
        }
        set name [get_full_name $driver]
        dict lappend children $name $node
        if {[dict exists $late $name]} break
        dict set late $name [get_property $driver arrival_max_$edge]
        dict set early $name [get_property $driver arrival_min_$edge]
        if {[$driver is_top_level_port]} {
            dict set root $name 1
            break
        }
        set instance [$driver instance]
        set cell [get_name [$instance cell]]
        if {$cell eq $clock_gate_cell} {
            set input CLK
        } elseif {[string match sg13g2_buf_* $cell]} {
            set input A
        } elseif {[string match sg13g2_inv_* $cell]} {
            set input A
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        } else {
            fail "$name ($cell) on the clock path of $node is not a buffer, inverter or clock gate"
        }
        set pin [get_pins [get_full_name $instance]/$input]
        set node $name
    }
}

# Latest and earliest sink under every node, and the worst pair that parts at
# it, less the common path's own spread as in reconvergence pessimism removal.
proc subtree {node} {
    global children late early worst
    if {![dict exists $children $node]} {
        return [list [dict get $late $node] $node [dict get $early $node] $node]
    }
    set branches [lmap child [dict get $children $node] { subtree $child }]
    set credit [expr {[dict get $late $node] - [dict get $early $node]}]
    set result [lindex $branches 0]
    foreach branch [lrange $branches 1 end] {
        lassign $result late_max late_sink early_min early_sink
        lassign $branch branch_late branch_late_sink branch_early branch_early_sink
        foreach {a a_sink b b_sink} [list $late_max $late_sink $branch_early $branch_early_sink \
                $branch_late $branch_late_sink $early_min $early_sink] {
            set skew [expr {$a - $b - $credit}]
            if {$skew > [lindex $worst 0]} {
                set worst [list $skew $a_sink $b_sink]
            }
        }
        if {$branch_late > $late_max} {
            lset result 0 $branch_late
            lset result 1 $branch_late_sink
        }
        if {$branch_early < $early_min} {
            lset result 2 $branch_early
            lset result 3 $branch_early_sink
        }
    }
    return $result
}

set insertion_limit 5.1
set skew_limit 0.7
set failed 0
foreach port [lsort [dict keys $root]] {
    set worst {0.0 {} {}}
    lassign [subtree $port] latest latest_sink earliest earliest_sink
    lassign $worst skew skew_late skew_early
    puts [format "%s: insertion %.3f ns at %s, earliest %.3f ns at %s" $port $latest $latest_sink $earliest $earliest_sink]
    puts [format "%s: skew %.3f ns between %s (late) and %s (early)" $port $skew $skew_late $skew_early]
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        incr failed
    }
    lappend figures [format "%s insertion %.3f ns, skew %.3f ns" $port $latest $skew]
}
if {$::env(CORNER) ne "slow"} {
    puts "clock latency at the $::env(CORNER) corner: [join $figures {; }] ([llength $sinks] register clock pins, not judged)"
    exit 0
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "clock latency $verdict: [join $figures {; }] (limits $insertion_limit ns and $skew_limit ns, slow corner with derates, [llength $sinks] register clock pins)"
exit $failed

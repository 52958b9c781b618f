source flow/common/kit.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# parasitics only with final views, which also carry the clock tree
set levels {rake_top rake_branch}
set stage final
foreach level $levels {
    set netlist($level) $::env(NETLIST_$level)
    set spef($level) [expr {[info exists ::env(SPEF_$level)] ? $::env(SPEF_$level) : ""}]
    if {$spef($level) eq ""} {
        set stage placed
    }
    foreach file [concat $netlist($level) $spef($level)] {
        if {![file exists $file]} {
            fail "no file $file"
        }
    }
}

if {[catch {
    read_liberty $cell_lib($corner)
    read_liberty $sram_lib($corner)
    foreach level $levels {
        read_verilog $netlist($level)
    }
    link_design rake_top
} message]} {
    fail "netlists do not link: $message"
}
if {[llength [get_cells -quiet {u_branch0 u_branch1 u_branch2 u_branch3}]] != 4} {
    fail "the top does not hold the four partitions"
}

# The aged derate is left off at the fast corner.
set ::env(GRADE_ROLE) [dict get {slow slow typ typical fast fast} $corner]
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
if {[catch {read_sdc constraints/rake_top_$mode.sdc} message]} {
    fail "constraints: $message"
}
if {[info exists ::env(EXTRA_SDC)]} {
    read_sdc $::env(EXTRA_SDC)
}
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    # each level's SPEF with its capacitance scaled for the corner as in
    # sign-off (flow/common/kit.tcl, corner_spef)
    set scaled [corner_spef $spef(rake_top) $corner]
    read_spef $scaled
    file delete $scaled
    set scaled [corner_spef $spef(rake_branch) $corner]
    foreach copy {u_branch0 u_branch1 u_branch2 u_branch3} {
        read_spef -path $copy $scaled
    }
    file delete $scaled
}

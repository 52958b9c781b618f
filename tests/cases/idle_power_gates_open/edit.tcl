# The root gate's enable and each partition's ctl_enable are tied high, so no
# gated clock stops in idle. The flow marks the root gate dont_touch, with
# every cell of a clock trunk (flow/common/trunk.tcl), and the database
# refuses to disconnect its pins (ODB-0370): the mark comes off first.
set block [ord::get_db_block]
set high [odb::dbNet_create $block power_case_high]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] power_case_tie]
[$tie findITerm L_HI] connect $high

set tied 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq "u_root_gate.u_cell"} {
        set enable [$inst findITerm GATE]
    } elseif {[regexp {^u_branch[0-3]$} $name]} {
        set enable [$inst findITerm ctl_enable]
    } else {
        continue
    }
    $inst setDoNotTouch 0
    $enable disconnect
    $enable connect $high
    incr tied
}
if {$tied != 5} {
    error "tied $tied clock gate enables, expected 5"
}

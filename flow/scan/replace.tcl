set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    utl::error FLW 40 "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# Each flop is rebuilt as its scan twin with the same name and nets, so that
# equivalence still pairs the registers. SCD stays open until the chains are
# stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $plain]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr replaced
}

# no plain flop or latch may remain
set plain {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_d\[fl\]* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    utl::error FLW 41 "[llength $plain] flops or latches have no scan twin, such as [lindex $plain 0]"
}
utl::info FLW 42 "$replaced flops replaced by scan flops"

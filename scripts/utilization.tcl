source flow/rake_branch/setup.tcl
set database $::env(DATABASE)

proc fail {message} {
    puts "utilization FAIL: $message"
    exit 1
}

if {![file exists $database]} {
    fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {[$block getName] ne "rake_branch"} {
    fail "$database holds [$block getName], not the partition"
}

# cells and SRAMs over the core, fill and decap left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match sg13g2_decap_* [$master getName]] && ![string match sg13g2_fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$core_area <= 0 || $macro_area <= 0} {
    fail "no core or no SRAM in $database"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set low 50.0
set high 54.0
set verdict [expr {$utilization < $low || $utilization > $high ? "FAIL" : "PASS"}]
puts [format "utilization %s: partition %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target 52%% within 2 points, from %s" \
    $verdict $utilization $cell_area $macro_area $core_area $database]
exit [expr {$verdict eq "FAIL"}]

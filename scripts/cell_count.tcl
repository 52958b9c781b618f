# placed standard cells of each level, fill and decap left out
set counts {}
foreach level {rake_branch rake_top} {
    set database build/$level/final.odb
    if {![file exists $database]} {
        puts "cell count: no $database"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    set cells 0
    set macros 0
    set diodes 0
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
        if {[$master isBlock]} {
            incr macros
            continue
        }
        incr cells
        if {[$master getName] eq "sg13g2_antennanp"} { incr diodes }
        if {[string match spare_* [$inst getName]]} { incr spares }
    }
    dict set counts $level $cells
    puts [format "cell count %s: %d placed cells (%d antenna diodes, %d spares), %d macros, from %s" \
        $level $cells $diodes $spares $macros $database]
    odb::dbDatabase_destroy $db
}
set total [expr {4 * [dict get $counts rake_branch] + [dict get $counts rake_top]}]
puts [format "cell count: %d placed cells in all, four partitions and the top, against the plan's 81,000" $total]

source flow/$::env(LEVEL)/setup.tcl
set database $::env(DATABASE)

proc fail {message} {
    puts "integration figures FAIL ($::design): $message"
    exit 1
}

if {![file exists $database]} {
    fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
    fail "$database holds no block $design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    return [format %.2f [expr {$value / $::dbu}]]
}

# outline
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
if {$die_x1 <= $die_x0 || $die_y1 <= $die_y0} {
    fail "empty die area"
}
puts "outline: [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] um,\
    x = [um $die_x0] to [um $die_x1], y = [um $die_y0] to [um $die_y1]"

# partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
if {![llength $partitions]} {
    fail "no partition instance"
}
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
set west_edge {}
set east_edge {}
set south_edge {}
set north_edge {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    puts "partition [$inst getName]: [[$inst getMaster] getName] at ([um $x], [um $y]) um, [$inst getOrient],\
        [um [$box getDX]] x [um [$box getDY]] um"
    if {([$box xMin] + [$box xMax]) / 2.0 < $centre_x} {
        lappend west_edge [$box xMax]
    } else {
        lappend east_edge [$box xMin]
    }
    if {([$box yMin] + [$box yMax]) / 2.0 < $centre_y} {
        lappend south_edge [$box yMax]
    } else {
        lappend north_edge [$box yMin]
    }
    lappend partition_x0 [$box xMin]
    lappend partition_x1 [$box xMax]
    lappend partition_y0 [$box yMin]
    lappend partition_y1 [$box yMax]
}
if {![llength $west_edge] || ![llength $east_edge] || ![llength $south_edge] || ![llength $north_edge]} {
    fail "the partitions do not sit in two columns and two rows"
}

# spine and channel between the partitions
set spine_y0 [tcl::mathfunc::max {*}$south_edge]
set spine_y1 [tcl::mathfunc::min {*}$north_edge]
set channel_x0 [tcl::mathfunc::max {*}$west_edge]
set channel_x1 [tcl::mathfunc::min {*}$east_edge]
if {$spine_y1 <= $spine_y0 || $channel_x1 <= $channel_x0} {
    fail "the partitions overlap"
}
set row_y0 {}
set row_y1 {}
set row_positions {}
set full_y0 {}
set full_y1 {}
set full_positions {}
set cells_x0 [tcl::mathfunc::min {*}$partition_x0]
set cells_x1 [tcl::mathfunc::max {*}$partition_x1]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} continue
    lappend row_y0 [$box yMin]
    lappend row_y1 [$box yMax]
    dict set row_positions [$box yMin] 1
    if {[$box xMin] <= $cells_x0 && [$box xMax] >= $cells_x1} {
        lappend full_y0 [$box yMin]
        lappend full_y1 [$box yMax]
        dict set full_positions [$box yMin] 1
    }
}
if {![llength $row_y0]} {
    fail "no row between the partition rows"
}
if {![llength $full_y0]} {
    fail "no row between the partition rows runs from the west column to the east column"
}
set spine_rows_y0 [tcl::mathfunc::min {*}$row_y0]
set spine_rows_y1 [tcl::mathfunc::max {*}$row_y1]
puts "spine: rows y = [um $spine_rows_y0] to [um $spine_rows_y1] um ([um [expr {$spine_rows_y1 - $spine_rows_y0}]] um,\
    [dict size $row_positions] rows), between partitions at y = [um $spine_y0] and [um $spine_y1] um"
puts "spine: full-width rows y = [um [tcl::mathfunc::min {*}$full_y0]] to [um [tcl::mathfunc::max {*}$full_y1]] um\
    ([dict size $full_positions] rows)"
puts "channel: x = [um $channel_x0] to [um $channel_x1] um ([um [expr {$channel_x1 - $channel_x0}]] um)"
puts "margins: west [um [expr {$cells_x0 - $die_x0}]], east [um [expr {$die_x1 - $cells_x1}]],\
    south [um [expr {[tcl::mathfunc::min {*}$partition_y0] - $die_y0}]], north [um [expr {$die_y1 - [tcl::mathfunc::max {*}$partition_y1]}]] um"

# signal pins by edge
proc edge_of {box} {
    if {[$box xMin] == $::die_x0} { return west }
    if {[$box xMax] == $::die_x1} { return east }
    if {[$box yMin] == $::die_y0} { return south }
    if {[$box yMax] == $::die_y1} { return north }
    return ""
}

set pin_count [dict create west 0 east 0 south 0 north 0]
set shapes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "$name has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    set edge [edge_of $box]
    if {$edge eq ""} {
        fail "$name is on no edge of the outline"
    }
    set layer [[$box getTechLayer] getName]
    dict incr pin_count $edge
    dict incr pin_layers($edge) $layer
    if {$edge in {west east}} {
        lappend along($edge) [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
        lappend along($edge) [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    dict set shapes $layer "[um [$box getDX]] x [um [$box getDY]]" 1
    set pin($name) [list $edge $layer $box]
}
foreach edge {west east north south} {
    if {![dict get $pin_count $edge]} {
        fail "no signal pin on the $edge edge"
    }
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set layers [join [lmap {layer count} [lsort -stride 2 -index 0 $pin_layers($edge)] {list $layer $count}] ", "]
    puts "pins $edge: [dict get $pin_count $edge], $layers, centres $axis = [um [tcl::mathfunc::min {*}$along($edge)]]\
        to [um [tcl::mathfunc::max {*}$along($edge)]] um"
}
dict for {layer sizes} [lsort -stride 2 -index 0 $shapes] {
    puts "pin shapes on $layer: [join [dict keys $sizes] {, }] um"
}
foreach name {clk_core rst_n ring_clk} {
    if {![info exists pin($name)]} {
        fail "no pin $name"
    }
    lassign $pin($name) edge layer box
    puts "pin $name: $edge edge, $layer, x = [um [$box xMin]] to [um [$box xMax]] um, y = [um [$box yMin]] to [um [$box yMax]] um,\
        centre ([um [expr {([$box xMin] + [$box xMax]) / 2.0}]], [um [expr {([$box yMin] + [$box yMax]) / 2.0}]])"
}

# TopMetal2 straps
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
if {$top_layer eq "NULL"} {
    fail "no TopMetal2 in the technology"
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
            if {[$box getDX] <= [$box getDY]} {
                fail "$name has a TopMetal2 shape that is not horizontal at y = [um [$box yMin]] um"
            }
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
            dict lappend straps $centre [list [$box getDY] [$box xMin] [$box xMax]]
        }
    }
    if {![dict size $straps]} {
        fail "no TopMetal2 strap on $name"
    }
    set centres [lsort -real [dict keys $straps]]
    set widths {}
    foreach centre $centres {
        foreach piece [dict get $straps $centre] {
            dict set widths [lindex $piece 0] 1
        }
    }
    set width_text [join [lmap width [lsort -integer [dict keys $widths]] {um $width}] " and "]
    set pitches {}
    for {set index 1} {$index < [llength $centres]} {incr index} {
        dict set pitches [expr {[lindex $centres $index] - [lindex $centres $index-1]}] 1
    }
    if {![dict size $pitches]} {
        set pitch_text "no pitch (one strap)"
    } elseif {[dict size $pitches] == 1} {
        set pitch_text "pitch [um [lindex [dict keys $pitches] 0]] um"
    } else {
        set pitch_text "pitch [um [tcl::mathfunc::min {*}[dict keys $pitches]]] to [um [tcl::mathfunc::max {*}[dict keys $pitches]]] um"
    }
    set full 0
    foreach centre $centres {
        set pieces [dict get $straps $centre]
        if {[tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]] == $die_x0
                && [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]] == $die_x1} {
            incr full
        }
    }
    puts "straps $name: [llength $centres] on TopMetal2, width $width_text um, centres y = [um [lindex $centres 0]] to\
        [um [lindex $centres end]] um, $pitch_text, $full from the west edge to the east edge"

    # supply pin shapes at the west and east edges, counted by strap
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no supply pin $name"
    }
    set ends [dict create west {} east {}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $top_layer} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {[$box xMin] == $die_x0} { dict set ends west $centre 1 }
            if {[$box xMax] == $die_x1} { dict set ends east $centre 1 }
        }
    }
    puts "straps $name: pin shapes at the outline on [dict size [dict get $ends west]] straps west\
        and [dict size [dict get $ends east]] east"
}

# scan chains of the level, written by the placement
set chain_file [file join [file dirname $database] scan_chains.txt]
if {![file exists $chain_file]} {
    fail "no chain report $chain_file"
}
set channel [open $chain_file]
set chains {}
set listed {}
set bit ""
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line - bit clock length]} {
        dict set chains $bit [list $clock $length]
        dict set listed $bit 0
    } elseif {$bit ne "" && [regexp {^\S+$} $line]} {
        dict incr listed $bit
    } else {
        close $channel
        fail "unreadable line in $chain_file: $line"
    }
}
close $channel
if {![dict size $chains]} {
    fail "no chain in $chain_file"
}
dict for {bit chain} $chains {
    lassign $chain clock length
    if {$length != [dict get $listed $bit]} {
        fail "$chain_file lists [dict get $listed $bit] flops for chain $bit of $length"
    }
    puts "scan chain $bit: $clock, $length flops"
}
set lengths [lmap {bit chain} $chains {lindex $chain 1}]
puts "scan chains: [dict size $chains] in $chain_file, shortest [tcl::mathfunc::min {*}$lengths],\
    longest [tcl::mathfunc::max {*}$lengths] flops"

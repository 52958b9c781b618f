source flow/$::env(LEVEL)/setup.tcl
set database $::env(DATABASE)

proc fail {message} {
    puts "clock trunks FAIL ($::design): $message"
    exit 1
}

if {![file exists $database]} {
    fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source constraints/grade.tcl

# trunk rule by layer in database units
set lowest ""
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {[dict exists $grade_trunk $name]} {
        if {$lowest eq ""} {
            set lowest [$layer getRoutingLevel]
        }
        lassign [dict get $grade_trunk $name] width spacing
        set rule_width($name) [expr {round($width * $dbu)}]
        set rule_spacing($name) [expr {round($spacing * $dbu)}]
    }
}
if {$lowest eq ""} {
    fail "no trunk layer of the grade set-up is in the database"
}

# nets from a clock pin back through buffers and inverters to a port or a gate
proc trunk_nets {iterm} {
    set nets {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
        }
        lappend nets $net
        if {[llength [$net getBTerms]]} {
            return $nets
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            fail "[$net getName] has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            return $nets
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            fail "[$net getName] is driven by $master, not a buffer, inverter or clock gate"
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

proc gate {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::clock_gate_cell && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] clock gates match $pattern"
    }
    return [lindex $found 0]
}

if {$design eq "rake_top"} {
    set root [gate u_root_gate*]
    set nets [trunk_nets [$root findITerm CLK]]
    foreach copy {u_branch0 u_branch1 u_branch2 u_branch3} {
        set inst [$block findInst $copy]
        if {$inst eq "NULL"} {
            fail "no partition $copy"
        }
        set branch_nets [trunk_nets [$inst findITerm clk_core]]
        set driver [[lindex $branch_nets end] getFirstOutput]
        if {[$driver getInst] ne $root} {
            fail "$copy/clk_core is not fed from [$root getName]"
        }
        lappend nets {*}$branch_nets
    }
} else {
    set nets [trunk_nets [[gate u_branch_gate*] findITerm CLK]]
}
set nets [lsort -unique $nets]

# Segments below the trunk layers are allowed only as pin access: at most
# 2 um long and touching a pin of the net.
set access [expr {round(2.0 * $dbu)}]
set failed 0
foreach net $nets {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "$name: no routed wire"
        incr failed
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }

    set rule [$net getNonDefaultRule]
    set lengths {}
    set misses {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isSegment]} continue
            set layer [$box getTechLayer]
            set layer_name [$layer getName]
            set width [expr {min([$box getDX], [$box getDY])}]
            set length [expr {max([$box getDX], [$box getDY])}]
            dict incr lengths $layer_name $length

            if {[$layer getRoutingLevel] < $lowest} {
                set touches 0
                foreach pin $pins {
                    if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] \
                            && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
                        set touches 1
                    }
                }
                if {!$touches || $length - $width > $access} {
                    lappend misses [format "%.2f um on %s" [expr {$length / $dbu}] $layer_name]
                }
                continue
            }
            if {$width < $rule_width($layer_name)} {
                lappend misses [format "width %.3f um on %s" [expr {$width / $dbu}] $layer_name]
            }
            set spacing [expr {$rule eq "NULL" || [$rule getLayerRule $layer] eq "NULL" ? 0 : [[$rule getLayerRule $layer] getSpacing]}]
            if {$spacing < $rule_spacing($layer_name)} {
                lappend misses [format "rule spacing %.3f um on %s" [expr {$spacing / $dbu}] $layer_name]
            }
        }
    }
    set summary [join [lmap {layer length} $lengths {format "%s %.1f um" $layer [expr {$length / $dbu}]}] ", "]
    if {![dict size $lengths]} {
        puts "$name: no wire segment"
        incr failed
    } elseif {[llength $misses]} {
        puts "$name: $summary; [llength $misses] misses, first [lrange [lsort -unique $misses] 0 4]"
        incr failed
    } else {
        puts "$name: $summary"
    }
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "clock trunks $verdict ($design): [expr {[llength $nets] - $failed}] of [llength $nets] trunk nets on [join [dict keys $grade_trunk] {, }] at the trunk width and rule spacing"
exit [expr {$failed > 0}]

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
# once each, by name: handles sorted as strings follow memory addresses
set named {}
foreach net $nets {
    dict set named [$net getName] $net
}
set nets [lmap name [lsort [dict keys $named]] {dict get $named $name}]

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
        lappend pins [list [$iterm getBBox] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getBBox] [$bterm getName]]
    }

    set rule [$net getNonDefaultRule]
    set lengths {}
    set misses {}
    set widths {}
    set spacings {}
    set exempt {}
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
                set touched ""
                foreach pin $pins {
                    lassign $pin pin_box pin_name
                    if {[$box xMin] <= [$pin_box xMax] && [$pin_box xMin] <= [$box xMax] \
                            && [$box yMin] <= [$pin_box yMax] && [$pin_box yMin] <= [$box yMax]} {
                        set touched $pin_name
                    }
                }
                if {$touched eq "" || $length - $width > $access} {
                    lappend misses [format "%.2f um on %s" [expr {$length / $dbu}] $layer_name]
                } else {
                    dict set exempt "$layer_name at $touched" 1
                }
                continue
            }
            set spacing [expr {$rule eq "NULL" || [$rule getLayerRule $layer] eq "NULL" ? 0 : [[$rule getLayerRule $layer] getSpacing]}]
            if {![dict exists $widths $layer_name] || $width < [dict get $widths $layer_name]} {
                dict set widths $layer_name $width
            }
            if {![dict exists $spacings $layer_name] || $spacing < [dict get $spacings $layer_name]} {
                dict set spacings $layer_name $spacing
            }
            if {$width < $rule_width($layer_name)} {
                lappend misses [format "width %.3f um on %s" [expr {$width / $dbu}] $layer_name]
            }
            if {$spacing < $rule_spacing($layer_name)} {
                lappend misses [format "rule spacing %.3f um on %s" [expr {$spacing / $dbu}] $layer_name]
            }
        }
    }
    set summary [join [lmap {layer length} $lengths {format "%s %.1f um" $layer [expr {$length / $dbu}]}] ", "]
    set details {}
    foreach {layer width} $widths {
        lappend details [format "  %s %s: width %.3f um (rule %.3f), spacing %.3f um (rule %.3f)" $name $layer \
            [expr {$width / $dbu}] [expr {$rule_width($layer) / $dbu}] \
            [expr {[dict get $spacings $layer] / $dbu}] [expr {$rule_spacing($layer) / $dbu}]]
    }
    foreach stack [dict keys $exempt] {
        lappend details "  $name: exempt $stack, pin access at most 2 um below the trunk layers"
    }
    if {![dict size $lengths]} {
        puts "$name: no wire segment"
        incr failed
    } elseif {[llength $misses]} {
        puts "$name: $summary; [llength $misses] misses, first [lrange [lsort -unique $misses] 0 4]"
        incr failed
    } else {
        puts "$name: $summary"
    }
    puts [join $details \n]
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "clock trunks $verdict ($design): [expr {[llength $nets] - $failed}] of [llength $nets] trunk nets on [join [dict keys $grade_trunk] {, }] at the trunk width and rule spacing"
exit [expr {$failed > 0}]

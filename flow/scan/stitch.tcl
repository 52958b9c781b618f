set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# clock port of a clock pin, through buffers, inverters and clock gates
proc scan_clock_source {iterm} {
    set inverted 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list [$port getName] $inverted]
            }
        }
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            set iterm [$cell findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set iterm [$cell findITerm A]
            set inverted [expr {!$inverted}]
        } else {
            return {}
        }
    }
}

proc scan_sync_stage {name} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# a buffer between a chain and its port, placed at the core edge nearest the port
proc scan_port_buffer {name port input output} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set pin [$port getBBox]
    set core [$block getCoreArea]
    set box [$buffer getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# scan flops by clock port
set domains {}
set placed 1
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set source [scan_clock_source [$inst findITerm CLK]]
    if {![llength $source]} {
        utl::error FLW 43 "the clock of [$inst getName] comes from no port"
    }
    lassign $source port inverted
    if {$inverted} {
        utl::error FLW 44 "[$inst getName] is clocked on the falling edge of $port"
    }
    dict lappend domains $port $inst
    if {![$inst isPlaced]} {
        set placed 0
    }
}

# Flops are ordered in a serpentine over horizontal bands about two flop
# pitches high, and each domain's order is cut into its chains.
set order {}
dict for {port flops} $domains {
    if {$placed} {
        set boxes [lmap inst $flops { $inst getBBox }]
        set width [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]}]
        set height [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}]
        set band [expr {max(1.0, 2.0 * sqrt(double($width) * $height / [llength $flops]))}]
        set keyed {}
        foreach inst $flops {
            set box [$inst getBBox]
            set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $band)}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        dict set order $port [lmap item $sorted { lindex $item 2 }]
    } else {
        dict set order $port [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $flops]
    }
}

set chains {}
dict for {bit port} $scan_chains {
    dict lappend chains $port $bit
}
if {[lsort [dict keys $chains]] ne [lsort [dict keys $order]]} {
    utl::error FLW 45 "scan flops are clocked by [dict keys $order], chains are planned for [dict keys $chains]"
}

# stitch
set report {}
dict for {port bits} $chains {
    set flops [dict get $order $port]
    set count [llength $bits]
    set total [llength $flops]
    set index 0
    foreach bit $bits {
        set chain [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

        # A chain must not end on a synchronizer's first stage, whose output
        # may feed nothing but the next stage, so the nearest ordinary flop
        # before it is moved to the end.
        set last [expr {[llength $chain] - 1}]
        set tail $last
        while {$tail >= 0 && [scan_sync_stage [[lindex $chain $tail] getName]]} {
            incr tail -1
        }
        if {$tail < 0} {
            utl::error FLW 46 "chain $bit holds synchronizer stages only"
        }
        if {$tail != $last} {
            set moved [lindex $chain $tail]
            set chain [concat [lreplace $chain $tail $tail] [list $moved]]
        }

        set input_port [$block findBTerm "$scan_in_port\[$bit\]"]
        set output_port [$block findBTerm "$scan_out_port\[$bit\]"]
        if {$input_port eq "NULL" || $output_port eq "NULL"} {
            utl::error FLW 47 "no port $scan_in_port\[$bit\] or $scan_out_port\[$bit\]"
        }
        # chain input through the port's buffer, or one of its own
        set net [$input_port getNet]
        set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        set first [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
        if {$first ne "" && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
            set net [[$first findITerm X] getNet]
        } elseif {[llength $loads] == 0} {
            set buffered [odb::dbNet_create $block "$scan_in_port\[$bit\]_buffered"]
            scan_port_buffer "$scan_in_port\[$bit\]_buffer" $input_port $net $buffered
            set net $buffered
        }
        set length 0.0
        set previous {}
        foreach inst $chain {
            set data [$inst findITerm SCD]
            if {[$data getNet] ne "NULL"} {
                $data disconnect
            }
            $data connect $net
            if {$previous ne ""} {
                set here [$inst getBBox]
                set there [$previous getBBox]
                set length [expr {$length + (abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin])) / $dbu}]
            }
            set output [$inst findITerm Q]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
            set previous $inst
        }

        # The RTL ties the chain output low. Its port buffer is moved onto the
        # last flop, or one is added where the flow removed it.
        set port_net [$output_port getNet]
        set driver {}
        foreach pin [$port_net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        set driver_cell [expr {$driver eq "" ? "" : [$driver getInst]}]
        if {$driver_cell ne "" && [string match sg13g2_buf_* [[$driver_cell getMaster] getName]]} {
            set buffer_input [$driver_cell findITerm A]
            set tie_net [$buffer_input getNet]
            $buffer_input disconnect
            $buffer_input connect $net
        } else {
            set tie_net $port_net
            set buffered [odb::dbNet_create $block "$scan_out_port\[$bit\]_buffered"]
            $output_port disconnect
            $output_port connect $buffered
            scan_port_buffer "$scan_out_port\[$bit\]_buffer" $output_port $net $buffered
        }

        # tie cells left driving nothing
        if {$tie_net ne "NULL" && $tie_net ne $net} {
            set loads 0
            set ties {}
            foreach pin [$tie_net getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend ties [$pin getInst]
                } else {
                    incr loads
                }
            }
            if {!$loads && ![llength [$tie_net getBTerms]]} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $tie_net
            }
        }

        lappend report [list $bit $port $chain $length]
        incr index
    }
}

# chain report
file mkdir build/$design
set channel [open build/$design/scan_chains.txt w]
foreach item $report {
    lassign $item bit port chain length
    utl::info FLW 48 [format "chain %d on %s: %d flops, %s to %s, %.0f um between flops" \
        $bit $port [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] $length]
    puts $channel "chain $bit $port [llength $chain]"
    foreach inst $chain {
        puts $channel [$inst getName]
    }
}
close $channel

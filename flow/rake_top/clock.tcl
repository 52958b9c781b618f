set root_gate [$block findInst u_root_gate.u_cell]
if {$root_gate eq "NULL"} {
  utl::error FLW 62 "no u_root_gate.u_cell"
}

# The spine is 2.9 mm long, so the tree's wires are buffered every 100 um
# within the tree. Long-wire repair after the tree would add buffers to some
# leaves only and spread the arrivals.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load

# A buffer beside each port whose net runs far. The tree builder puts a
# clock tree's first buffer among its sinks in the spine, some 1,000 to
# 1,500 um from the clk_core and ring_clk pins, and the ring and scan
# inputs reach their first cells in the spine about 950 um from their pins
# at the ends of the channel. A driver outside the level that reaches so
# long a wire directly is timed differently flat, where the wire shields its
# far capacitance, than at a Liberty pin, which has only the sum (the
# hand-off views check). With the buffer, the port's net ends within a few
# tens of microns of its pin, and the long wire has its driver inside the
# level. Each clock port gets one, and each other input whose nearest cell
# stands over port_buffer_reach from its pin. The buffer stands in the free
# row site nearest to its pin (the diode rows at the ends of the channel),
# at least trunk_gap from it, and stays there.
set port_buffer_reach 300.0

proc port_buffer_site {bterm master gap} {
  set block [ord::get_db_block]
  lassign [term_centre $bterm] x y
  set obstacles [diode_obstacles]
  lappend obstacles [list [expr {$x - $gap}] [expr {$y - $gap}] [expr {$x + $gap}] [expr {$y + $gap}]]
  # searched from points inside the gap's edge, straight in from the pin,
  # a row height deeper each time
  # the edge is the one that the pin's shape touches
  set die [$block getDieArea]
  set pin [$bterm getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set step 0} {$step < 12} {incr step} {
    set depth [expr {$gap + 2 * [$master getWidth] + $step * $row_height}]
    set tx $x
    set ty $y
    if {[$pin xMin] <= [$die xMin]} {
      set tx [expr {[$die xMin] + $depth}]
    } elseif {[$pin xMax] >= [$die xMax]} {
      set tx [expr {[$die xMax] - $depth}]
    } elseif {[$pin yMin] <= [$die yMin]} {
      set ty [expr {[$die yMin] + $depth}]
    } else {
      set ty [expr {[$die yMax] - $depth}]
    }
    set site [diode_site $tx $ty [$master getWidth] $obstacles [pin_direction $bterm]]
    if {$site ne ""} {
      return $site
    }
  }
  return ""
}

proc port_buffers {clock_ports clock_cell data_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($::trunk_gap * $dbu)}]
  set reach [expr {round($::port_buffer_reach * $dbu)}]
  set count 0
  set held {}
  set keyed [lmap bterm [$block getBTerms] { list {*}[term_centre $bterm] [$bterm getName] $bterm }]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lassign $entry x y name bterm
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set loads {}
    set nearest ""
    # Every input moves behind the buffer but the port's own diode: the
    # diodes of partition and SRAM pins go with the pins that they serve.
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq [diode_name port_diode $name]} continue
      lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[[$inst getMaster] getName] eq $::diode_master} continue
      lassign [$iterm getAvgXY] - lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set clock [expr {[lsearch -exact $clock_ports $name] >= 0}]
    if {$clock && ![llength $loads]} {
      utl::error FLW 102 "clock port $name drives no cell"
    }
    # A trunk pin keeps its trunk without a buffer: the router reached a
    # sg13g2_buf_16 there over 4.52 um of Metal3, more than the 2 um of pin
    # access that the trunk rule allows (make clock-trunks-rake_top), and
    # the views check read at most 42.6 ps more slack at clk_core's ports
    # without one, within its 50 ps.
    if {$clock && [lsearch -exact [lmap trunk [level_trunk_nets] { $trunk getName }] [$net getName]] >= 0} {
      utl::info FLW 117 "trunk pin $name drives its trunk without a port buffer"
      continue
    }
    if {!$clock && ($nearest eq "" || $nearest <= $reach)} continue
    set cell [expr {$clock ? $clock_cell : $data_cell}]
    set master [[ord::get_db] findMaster $cell]
    set prefix [expr {$clock ? "clkport" : "port_buffer"}]
    set buffer_name [diode_name $prefix $name]
    set made [insert_buffer -buffer_cell $cell -load_pins $loads \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]
    set buffer [$block findInst [get_full_name $made]]
    if {$buffer eq "NULL" || [[[$buffer findITerm A] getNet] getName] ne [$net getName]} {
      utl::error FLW 103 "port buffer of $name not inserted"
    }
    $buffer rename $buffer_name
    set out [[$buffer findITerm X] getNet]
    $out rename ${buffer_name}_net
    if {$clock} {
      $out setSigType CLOCK
    } else {
      # held from resizing, which would grow it over its fixed neighbours,
      # and its input net with it, since repair stops where it would buffer
      # a net into a held cell (RSZ-3006); its supply pins are joined first,
      # since global_connect leaves a held cell alone
      lappend held $buffer $net
    }
    set site [port_buffer_site $bterm $master $gap]
    if {$site eq ""} {
      utl::error FLW 104 "no free row site near the pin of $name for its buffer"
    }
    lassign $site left bottom orient
    $buffer setOrient $orient
    $buffer setLocation $left $bottom
    $buffer setPlacementStatus FIRM
    utl::info FLW 105 [format "port buffer %s at (%.2f, %.2f) um, %.1f um from its pin, %.1f um from its nearest load" \
      $buffer_name [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {(abs($left - $x) + abs($bottom - $y)) / double($dbu)}] [expr {$nearest / double($dbu)}]]
    incr count
  }
  global_connect
  foreach {buffer net} $held {
    foreach iterm [$buffer getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 116 "[$buffer getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
  return $count
}
source flow/common/diodes.tcl
port_buffers $clock_ports sg13g2_buf_16 sg13g2_buf_4

# The tree builder hangs the top's free register tree on the port's net,
# beside the port, and carries it to the spine centre by a chain of its
# delay buffers beside the trunk. Such a register shares no cell with the
# partitions' clock, so the derates of the whole of both paths count in the
# skew between them. A register tree whose delay chain starts ahead of the
# trunk is taken off it, without the chain, and hung on the trunk's net at
# the root gate, so that it shares the trunk with the partitions.
proc retap_register_trees {root_gate} {
  set block [ord::get_db_block]
  set gate_net [[$root_gate findITerm CLK] getNet]
  set moved 0
  foreach root [$block getInsts] {
    if {![string match clkbuf_regs_* [$root getName]]} continue
    set chain {}
    set net [[$root findITerm A] getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match delaybuf_* [$cell getName]]} break
      lappend chain $cell
      set net [[$cell findITerm A] getNet]
    }
    # origin of the tap: a port, or a gate behind which the tree already is
    set origin $net
    while {[$origin getFirstOutput] ne "NULL" \
        && [string match sg13g2_buf_* [[[[$origin getFirstOutput] getInst] getMaster] getName]]} {
      set origin [[[[$origin getFirstOutput] getInst] findITerm A] getNet]
    }
    if {[$origin getFirstOutput] ne "NULL"} continue
    [$root findITerm A] disconnect
    foreach cell $chain {
      set out [[$cell findITerm X] getNet]
      odb::dbInst_destroy $cell
      if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
      }
    }
    [$root findITerm A] connect $gate_net
    utl::info FLW 106 "[$root getName] taken off [$net getName] with [llength $chain] delay buffers and hung on [$gate_net getName]"
    incr moved
  }
  return $moved
}

# Each register tree is then brought to the partitions' registers by
# buffers ahead of its root. The skew between two groups of registers is
# set by the latest late arrival of one and the earliest early arrival of
# the other, so each group is placed by the midpoint of that range: its
# registers' at the slow corner with derates, and a partition's from the
# arrivals at its clock pin and the shortest and longest clock tree paths of
# its slow view, with the cell derates of the grade. Buffers go in one at a
# time, as long as each brings the midpoints nearer; the trees' cells are
# then legalized and the step is repeated once, since legalization lengthens
# the new wires. The arrivals are estimates on the placement, with the clock
# layer's wire values (flow/common/cts.tcl).
proc view_clock_tree_paths {lib pin_name} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set at [string first "pin(\"$pin_name\")" $text]
  if {$at < 0} {
    set at [string first "pin($pin_name)" $text]
  }
  if {$at < 0} {
    utl::error FLW 107 "no pin $pin_name in $lib"
  }
  set rest [string range $text $at end]
  set paths {}
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"} $side]
    if {![regexp $pattern $rest - value]} {
      utl::error FLW 108 "no ${side}_clock_tree_path on $pin_name in $lib"
    }
    lappend paths $value
  }
  return $paths
}

proc tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend found {*}[tree_registers [[$inst findITerm X] getNet]]
    } elseif {[$master isSequential]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# rising clock arrival at a pin at the slow corner, early (min) or late (max)
proc slow_arrival {name side} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] - corner clock]} continue
    if {$corner ne "slow"} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 111 "no slow corner $side arrival at $name"
  }
  return $found
}

proc range_midpoint {pins {inside {0.0 0.0}}} {
  # the arrivals, which the path iterator does not bring up to date
  sta::worst_slack_cmd max
  set late [tcl::mathfunc::max {*}[lmap pin $pins { slow_arrival $pin max }]]
  set early [tcl::mathfunc::min {*}[lmap pin $pins { slow_arrival $pin min }]]
  return [expr {($late + [lindex $inside 1] + $early + [lindex $inside 0]) / 2.0}]
}

# one balance buffer ahead of a tree's root, or the nearest one taken out
proc add_balance_buffer {root root_gate buffer_cell} {
  set block [ord::get_db_block]
  set before [[$root findITerm A] getNet]
  set on_gate_net [expr {[[[$root_gate findITerm CLK] getNet] getName] eq [$before getName]}]
  set index [incr ::balance_index]
  set made [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$root getName]/A] \
    -buffer_name clkbalance_$index -net_name clkbalance_net_$index]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} {
    utl::error FLW 109 "balance buffer ahead of [$root getName] not inserted"
  }
  $buffer rename clkbalance_$index
  [[$buffer findITerm X] getNet] rename clkbalance_net_$index
  [[$buffer findITerm X] getNet] setSigType CLOCK
  # the first near the root gate, on whose net it stands; the others in a
  # row beside the root, so that legalization moves them little
  if {$on_gate_net} {
    # two trunk steps from the gate towards the tree's root, clear of the
    # gate and of the trunk buffer that spread_trunk_cells put beside it
    lassign [$root_gate getLocation] gx gy
    lassign [$root getLocation] rx ry
    set step [expr {round(2 * $::trunk_step * [$block getDbUnitsPerMicron])}]
    $buffer setLocation [expr {$rx >= $gx ? $gx + $step : $gx - $step}] $gy
  } else {
    lassign [$root getLocation] x y
    set chain 0
    foreach inst [$block getInsts] {
      if {[string match clkbalance_* [$inst getName]] && [$inst getLocation] ne [$root_gate getLocation]} { incr chain }
    }
    $buffer setLocation [expr {$x - ($chain % 8) * [[$buffer getMaster] getWidth]}] $y
  }
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

proc remove_balance_buffer {root} {
  set driver [[[$root findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbalance_* [[$driver getInst] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set before [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm X] getNet]
  [$root findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  [$root findITerm A] connect $before
  estimate_parasitics -placement
  return 1
}

# Buffers go in, or balance buffers come out, one at a time, as long as
# each step brings the tree's midpoint nearer to the partitions'.
proc balance_pass {root_gate partition_pins inside buffer_cell} {
  set block [ord::get_db_block]
  set target [range_midpoint $partition_pins $inside]
  set changed 0
  foreach root [lsort [lmap inst [$block getInsts] { expr {[string match clkbuf_regs_* [$inst getName]] ? [$inst getName] : [continue]} }]] {
    set root [$block findInst $root]
    set registers [tree_registers [[$root findITerm X] getNet]]
    set gap [expr {$target - [range_midpoint $registers]}]
    set count 0
    while 1 {
      if {$gap > 0} {
        add_balance_buffer $root $root_gate $buffer_cell
      } elseif {![remove_balance_buffer $root]} {
        break
      }
      set next [expr {$target - [range_midpoint $registers]}]
      if {abs($next) >= abs($gap)} {
        # the step overshot: it is undone
        if {$gap > 0} {
          remove_balance_buffer $root
        } else {
          add_balance_buffer $root $root_gate $buffer_cell
        }
        break
      }
      incr count [expr {$gap > 0 ? 1 : -1}]
      set gap $next
    }
    incr changed [expr {abs($count)}]
    set total 0
    set net [[$root findITerm A] getNet]
    while {[$net getFirstOutput] ne "NULL" && [string match clkbalance_* [[[$net getFirstOutput] getInst] getName]]} {
      incr total
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    utl::info FLW 110 [format "%s: %+d balance buffers, %d in all; %d registers with the midpoint of their arrivals at %.3f ns, the partitions' at %.3f ns" \
      [$root getName] $count $total [llength $registers] [range_midpoint $registers] $target]
  }
  return $changed
}

proc balance_register_trees {root_gate lib buffer_cell} {
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  set ::balance_index -1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend partition_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin_name [[$iterm getMTerm] getName]
      }
    }
  }
  if {![llength $partition_pins]} {
    utl::error FLW 112 "no partition clock pin to balance the register trees against"
  }
  lassign [view_clock_tree_paths $lib $pin_name] shortest longest
  set inside [list [expr {$shortest * $::grade_cell_early}] [expr {$longest * $::grade_cell_late}]]
  balance_pass $root_gate $partition_pins $inside $buffer_cell
  detailed_placement -max_displacement {1200 1200}
  estimate_parasitics -placement
  balance_pass $root_gate $partition_pins $inside $buffer_cell
}

retap_register_trees $root_gate

# trunk from the port through u_root_gate to each partition
assign_trunk [level_trunk_nets]

# The tree's buffers on trunk nets stand within a routing cell of the root
# gate and of each other; they are moved apart, so that every trunk pin is
# reached from the trunk layers by its own via stack. The legalization after
# repair keeps them where they are put, within a site or a row.
spread_trunk_cells [level_trunk_nets]

# antenna diodes of the trunk nets and of the ring clock port
trunk_diodes [level_trunk_nets]
clock_port_diodes {ring_clk}
open_diode_rows

# The balance comes last, on the trunk as it will be routed, since the
# trunk cells' moves and diodes above change the delays behind the root
# gate. The first balance buffer of a tree hung on the trunk is a trunk pin,
# and is moved apart like the others.
balance_register_trees $root_gate $partition_dir/rake_branch_slow.lib sg13g2_buf_8
spread_trunk_cells [level_trunk_nets]

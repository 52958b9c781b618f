source flow/$::env(LEVEL)/setup.tcl
set database build/$design/placed.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {ok item detail} {
  if {$ok} {
    puts [format "ok    %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# instance whose name matches, by master
proc find_instance {master pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Walks back from a net through buffers and inverters to the register or
# port that drives it.
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} { return [list none ""] }
    set inst [$source getInst]
    set scan [$inst findITerm SCD]
    if {$scan ne "NULL"} { return [list flop $inst] }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return [list logic $inst] }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none ""]
}

# Follows chain bit from its scan_out port back to a scan_in port, and gives
# the start, the register count and the last register.
proc trace_chain {bit} {
  set port [$::block findBTerm "$::scan_out_port\\\[$bit\\\]"]
  if {$port eq "NULL"} { set port [$::block findBTerm "$::scan_out_port\[$bit\]"] }
  if {$port eq "NULL"} { return [list none 0 ""] }
  lassign [driver_of [$port getNet]] kind object
  set last [expr {$kind eq "flop" ? $object : ""}]
  set count 0
  while {$kind eq "flop"} {
    incr count
    dict set ::on_chain [$object getName] 1
    lassign [driver_of [[$object findITerm SCD] getNet]] kind object
    if {$count > 100000} break
  }
  if {$kind eq "port"} {
    return [list [string map {\\ ""} $object] $count $last]
  }
  return [list $kind $count $last]
}

# port sides
proc port_boxes {pattern} {
  set boxes {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [string map {\\ ""} [$bterm getName]]]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$bterm getName] $box]
      }
    }
  }
  return $boxes
}

proc check_side {pattern side low high} {
  set wrong {}
  set count 0
  foreach item [port_boxes $pattern] {
    lassign $item name box
    incr count
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $side {
      south { set edge [expr {[$box yMin] == [$::die yMin]}]; set along $x }
      north { set edge [expr {[$box yMax] == [$::die yMax]}]; set along $x }
      west { set edge [expr {[$box xMin] == [$::die xMin]}]; set along $y }
      east { set edge [expr {[$box xMax] == [$::die xMax]}]; set along $y }
    }
    if {!$edge || $along < $low || $along > $high} { lappend wrong $name }
  }
  report [expr {$count > 0 && ![llength $wrong]}] "ports $pattern" \
    [format "%d on the %s edge between %.0f and %.0f um%s" $count $side $low $high \
      [expr {[llength $wrong] ? ", off: [lrange $wrong 0 4]" : ""}]]
}

# utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# every register a scan register
# Spare flops stand off the chains until a metal-only change uses them.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* $name]} {
    lappend scan_flops [$inst getName]
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain [$inst getName]
  }
}
report [expr {![llength $plain]}] "scan registers" \
  "[llength $scan_flops] scan, [llength $plain] plain[expr {[llength $plain] ? " ([lrange $plain 0 2])" : ""}]"

# chains, counted from the database against the setup
proc check_chains {bits expected} {
  set ::on_chain {}
  set found 0
  foreach bit $bits {
    lassign [trace_chain $bit] start count last
    set good [expr {$start eq "$::scan_in_port\[$bit\]" && $count > 0}]
    if {$good} { incr found }
    set first_stage 0
    if {$last ne ""} {
      foreach pattern $::sync_first_stages {
        if {[string match $pattern [$last getName]]} { set first_stage 1 }
      }
    }
    report [expr {$good && !$first_stage}] "scan chain $bit" \
      [format "%s, %d registers from %s%s" [expr {$good ? "stitched" : "open"}] $count $start \
        [expr {$first_stage ? ", ends on synchronizer stage [$last getName]" : ""}]]
  }
  set own 0
  foreach {bit clock} $::scan_chains { incr own }
  report [expr {$found == $expected && $own == $expected}] "scan chain count" \
    "$found in the database, $own in the setup, $expected required"
  set missing [expr {[llength $::scan_flops] - [dict size $::on_chain]}]
  report [expr {$missing == 0}] "registers on chains" "[dict size $::on_chain] on chains, $missing off"
}

# routing and supply layers
proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
proc check_layers {top supply} {
  report [expr {$::max_routing_layer eq $top && $::supply_pin_layer eq $supply}] "routing layers" \
    "setup: signals $::min_routing_layer to $::max_routing_layer, supply pins $::supply_pin_layer"
  set high {}
  set supply_wrong {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne $supply} { lappend supply_wrong [$bterm getName]/$layer }
        } elseif {[layer_level $layer] > [layer_level $top]} {
          lappend high [$bterm getName]/$layer
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $top]} {
        lappend high [$net getName]/[$layer getName]
        break
      }
    }
  }
  report [expr {![llength $high]}] "signals up to $top" \
    "[llength $high] pins or wires above[expr {[llength $high] ? ": [lrange $high 0 3]" : ""}]"
  report [expr {![llength $supply_wrong]}] "supply pins on $supply" \
    "[llength $supply_wrong] elsewhere[expr {[llength $supply_wrong] ? ": [lrange $supply_wrong 0 3]" : ""}]"
}

if {$design eq "rake_branch"} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  report [near [expr {$width / $height}] 1.5 0.01] "outline 3:2" [format "%.2f x %.2f um" $width $height]

  # The placed partition reads five to seven points under its routed 52%,
  # since the tree and timing repair come later.
  report [expr {$utilization >= 44.0 && $utilization <= 55.0}] "utilization 44 to 55%" \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]

  # SRAMs: ping-pong pair along the north edge, the estimate SRAM turned in the north-west corner
  set buffer0 [find_instance $sram_master *u_buf0*]
  set buffer1 [find_instance $sram_master *u_buf1*]
  set estimate [find_instance $sram_master *u_est*]
  foreach {inst orient} [list $buffer0 R0 $buffer1 R0 $estimate R90] {
    if {$inst eq ""} {
      report 0 "sram" "missing"
      continue
    }
    set box [$inst getBBox]
    set north [near [um [$box yMax]] [um [$core yMax]] 0.5]
    report [expr {[$inst getOrient] eq $orient && $north && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] \
      "sram [lindex [split [$inst getName] .] end-1]" \
      [format "%s at %.2f %.2f, %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
        [expr {$north ? "on the north core edge" : "off the north core edge"}]]
  }
  if {$buffer0 ne "" && $buffer1 ne "" && $estimate ne ""} {
    set east [near [um [[$buffer1 getBBox] xMax]] [um [$core xMax]] 0.5]
    set order [expr {[[$buffer0 getBBox] xMax] <= [[$buffer1 getBBox] xMin]}]
    set west [near [um [[$estimate getBBox] xMin]] [um [$core xMin]] 0.5]
    report [expr {$east && $order && $west}] "sram order" \
      "u_buf1 at the east core edge, u_buf0 west of it, u_est at the west core edge"
  }

  # no cell inside the keep-out around an SRAM
  set halo [expr {10.0 * $dbu - 1}]
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach sram [list $buffer0 $buffer1 $estimate] {
      if {$sram eq ""} continue
      set keep [$sram getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
          && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        lappend inside [$inst getName]
      }
    }
  }
  report [expr {![llength $inside]}] "sram keep-out 10 um" \
    "[llength $inside] cells inside[expr {[llength $inside] ? ": [lrange $inside 0 3]" : ""}]"

  # ports on the south edge, clustered at the east end, the gate at the clock pin
  set right [um [$die xMax]]
  check_side * south [expr {$right - 220.0}] $right
  check_side clk_core south [expr {$right - 30.0}] $right
  set gate [find_instance $clock_gate_cell *u_branch_gate*]
  set clock [lindex [port_boxes clk_core] 0 1]
  if {$gate eq "" || $clock eq ""} {
    report 0 "u_branch_gate" "gate or clock pin missing"
  } else {
    set gate_box [$gate getBBox]
    set distance [um [expr {abs(([$gate_box xMin] + [$gate_box xMax] - [$clock xMin] - [$clock xMax]) / 2)
      + abs(([$gate_box yMin] + [$gate_box yMax] - [$clock yMin] - [$clock yMax]) / 2)}]]
    report [expr {$distance <= 20.0}] "u_branch_gate at clk_core" [format "%.1f um from the pin" $distance]
  }

  check_chains {0 1 2 3} 4
  check_layers Metal5 TopMetal1
}

if {$design eq "rake_top"} {
  set partitions {u_branch0 R0 north west u_branch1 MY north east u_branch2 MX south west u_branch3 R180 south east}
  set boxes {}
  foreach {name orient row column} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      report 0 "partition $name" "missing"
      continue
    }
    set box [$inst getBBox]
    dict set boxes $row $column $box
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set in_row [expr {$row eq "north" ? [$box yMin] > $middle_y : [$box yMax] < $middle_y}]
    set in_column [expr {$column eq "west" ? [$box xMax] < $middle_x : [$box xMin] > $middle_x}]
    report [expr {[$inst getOrient] eq $orient && $in_row && $in_column}] "partition $name" \
      [format "%s at %.2f %.2f, %s %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $row $column]
  }

  if {[dict size $boxes] == 2} {
    set north_west [dict get $boxes north west]
    set north_east [dict get $boxes north east]
    set south_west [dict get $boxes south west]
    set south_east [dict get $boxes south east]
    set channel [um [expr {[$north_east xMin] - [$north_west xMax]}]]
    set margins [list [um [expr {[$north_west xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$north_east xMax]}]] \
      [um [expr {[$south_west yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$north_west yMax]}]]]
    set spine [um [expr {[$north_west yMin] - [$south_west yMax]}]]
    report [expr {$channel <= 30.0 && [tcl::mathfunc::max {*}$margins] <= 30.0}] "channels 30 um at most" \
      [format "channel %.2f um, margins %s um, spine %.2f um" $channel [lmap margin $margins {format %.2f $margin}] $spine]

    # no cell on a partition
    set inside {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      foreach keep [list $north_west $north_east $south_west $south_east] {
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
          lappend inside [$inst getName]
        }
      }
    }
    report [expr {![llength $inside]}] "partition keep-out" \
      "[llength $inside] cells on a partition[expr {[llength $inside] ? ": [lrange $inside 0 3]" : ""}]"

    # the channel between the columns is plain outside the spine, but for
    # the port diodes in its diode rows
    set crowded {}
    set diode_rows {}
    foreach row [$block getRows] {
      if {[string match diode_row_* [$row getName]]} { lappend diode_rows [$row getBBox] }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[string match port_diode_* [$inst getName]]} {
        set in_row 0
        foreach row $diode_rows {
          if {[$box yMin] == [$row yMin] && [$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax]} { set in_row 1 }
        }
        if {$in_row} continue
      }
      if {[$box xMax] > [$north_west xMax] && [$box xMin] < [$north_east xMin]
          && ([$box yMin] < [$south_west yMax] || [$box yMax] > [$north_west yMin])} {
        lappend crowded [$inst getName]
      }
    }
    report [expr {![llength $crowded]}] "plain channel" \
      "[llength $crowded] cells in the channel outside the spine[expr {[llength $crowded] ? ": [lrange $crowded 0 3]" : ""}]"

    # ports by edge: spine ends, the ring and scan channels
    set spine_low [um [$south_west yMax]]
    set spine_high [um [$north_west yMin]]
    set channel_low [um [$north_west xMax]]
    set channel_high [um [$north_east xMin]]
    foreach pattern {clk_core rst_n smp_* phs_*} {
      check_side $pattern west $spine_low $spine_high
    }
    check_side sym_* east $spine_low $spine_high
    check_side ring_* north $channel_low $channel_high
    foreach pattern {test_mode scan_*} {
      check_side $pattern south $channel_low $channel_high
    }

    # root gate at the spine centre
    set gate [find_instance $clock_gate_cell *u_root_gate*]
    if {$gate eq ""} {
      report 0 "u_root_gate" "missing"
    } else {
      set gate_box [$gate getBBox]
      set x [um [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]]
      set y [um [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]]
      set distance [expr {abs($x - [um [expr {([$die xMin] + [$die xMax]) / 2}]]) + abs($y - ($spine_low + $spine_high) / 2.0)}]
      report [expr {$distance <= 60.0}] "u_root_gate at spine centre" [format "%.1f um from it" $distance]
    }
  }

  # units along the spine, judged by the mean position of their registers
  set left [um [$die xMin]]
  set length [um [$die dx]]
  foreach {label prefixes low high} [list sample_capture {u_sample_capture.} 0.0 0.25 \
      symbol_fifo {u_symbol_fifo.} 0.75 1.0 \
      "centre units" {u_partial_adder. u_despreader. u_dll_controller. u_register_file.} 0.25 0.75] {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      foreach prefix $prefixes {
        if {[string first $prefix [$inst getName]] == 0} {
          set box [$inst getBBox]
          set sum [expr {$sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
          incr count
        }
      }
    }
    set share [expr {$count ? ($sum / $count - $left) / $length : -1.0}]
    report [expr {$count > 0 && $share >= $low && $share <= $high}] "spine $label" \
      [format "%d registers, mean at %.2f of the die width, %.2f to %.2f required" $count $share $low $high]
  }

  report 1 "utilization" [format "%.1f%% (cells %.0f um2, partitions %.0f um2)" $utilization $cell_area $macro_area]
  check_chains {16 17 18 19} 4
  check_layers TopMetal1 TopMetal2
}

puts "$failures failed"
if {$failures} {
  exit 1
}

source flow/common/diodes.tcl

# Trunk rule and trunk nets of a level: the nets from the clk_core port
# through buffers to the clock gate, and at the top from u_root_gate on to
# each partition's clk_core pin (doc/floorplan.rst, Clock).

# nets from a clock pin back through buffers and inverters to a port or a gate
proc trunk_nets {iterm} {
  set nets {}
  while 1 {
    set net [$iterm getNet]
    lappend nets $net
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]] && ![string match sg13g2_inv_* [[$cell getMaster] getName]]} break
    set iterm [$cell findITerm A]
  }
  return $nets
}

# Nets sorted by name, once each. A list of odb handles sorted as strings
# is in the order of their addresses in memory, which differs from build to
# build, and the order in which the trunk nets get their guides changes the
# routing (two builds of one commit parted at global routing).
proc nets_by_name {nets} {
  set named {}
  foreach net $nets {
    dict set named [$net getName] $net
  }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

proc level_trunk_nets {} {
  set block [ord::get_db_block]
  if {$::design eq "rake_top"} {
    set root [$block findInst u_root_gate.u_cell]
    if {$root eq "NULL"} {
      utl::error FLW 62 "no u_root_gate.u_cell"
    }
    set nets [trunk_nets [$root findITerm CLK]]
    foreach name {u_branch0 u_branch1 u_branch2 u_branch3} {
      lappend nets {*}[trunk_nets [[$block findInst $name] findITerm clk_core]]
    }
  } else {
    set gate [$block findInst u_branch_gate.u_cell]
    if {$gate eq "NULL"} {
      utl::error FLW 61 "no u_branch_gate.u_cell"
    }
    set nets [trunk_nets [$gate findITerm CLK]]
  }
  return [nets_by_name $nets]
}

# double width and spacing on the trunk layers of the grade set-up
proc create_trunk_rule {grade_trunk} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule trunk] ne "NULL"} return
  set trunk_width {}
  set trunk_spacing {}
  dict for {layer rule} $grade_trunk {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} continue
    lappend trunk_width $layer [lindex $rule 0]
    lappend trunk_spacing $layer [lindex $rule 1]
  }
  create_ndr -name trunk -width $trunk_width -spacing $trunk_spacing
}

proc assign_trunk {nets} {
  set rule [[ord::get_db_block] findNonDefaultRule trunk]
  foreach net [nets_by_name $nets] {
    $net setNonDefaultRule $rule
    utl::info FLW 60 "trunk rule on [$net getName]"
  }
}

# The global router keeps a clock net on the clock layers only where it
# drives no register clock pin, so a trunk net into a partition's clk_core,
# whose view has a register clock, is routed on the signal layers, Metal2
# and Metal3 too. The trunk nets are therefore routed once alone, every
# other net hidden as special and every layer below Metal4 closed, and their
# guides are kept: the pin-access guides down to each pin, and the rest on
# Metal4 and above. Incremental routing after a layer change reroutes
# nothing, so the whole router is run.
proc route_trunks_high {nets high} {
  set block [ord::get_db_block]
  set hidden {}
  foreach net [$block getNets] {
    if {[lsearch -exact $nets $net] >= 0 || [$net isSpecial]} continue
    if {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} continue
    $net setSpecial
    lappend hidden $net
  }
  set_routing_layers -signal Metal4-$high -clock Metal4-$high
  global_route -allow_congestion
  set kept {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set kept $net [list [llength [$net getITerms]] [llength [$net getBTerms]] $guides]
  }
  foreach net $hidden {
    $net clearSpecial
  }
  return $kept
}

# The kept guides replace the trunk nets' guides of the full run, once the
# last global routing step has written its own.
proc restore_trunk_guides {kept} {
  dict for {net entry} $kept {
    lassign $entry iterms bterms guides
    # A net whose pins changed since (a diode from the antenna repair) keeps
    # the full run's guides, which are on the clock layers where the net
    # drives no register clock pin.
    if {[llength [$net getITerms]] != $iterms || [llength [$net getBTerms]] != $bterms} {
      utl::warn FLW 71 "trunk net [$net getName] changed its pins after its own routing and keeps the guides of the full run"
      continue
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested term
      set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $made setIsConnectedToTerm $term
    }
    set layers [lsort -unique [lmap guide $guides {[lindex $guide 0] getName}]]
    utl::info FLW 72 "trunk net [$net getName]: [llength $guides] guides kept on [join $layers {, }]"
  }
}


# Two pins of a trunk net in one routing cell are joined on Metal2 and
# Metal3, below the trunk layers. The tree's buffers on trunk nets are
# therefore moved apart along their row until every pair of pins on a trunk
# net stands at least trunk_gap apart in x or in y, about two routing cells
# (7.2 um) with room for legalization. Fixed cells (clock gates,
# partitions) and ports stay.
set trunk_gap 15.0
set trunk_step 21.6

proc trunk_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set movable [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] \
      && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}}]
    lappend pins [list $inst {*}[term_centre $iterm] $movable]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list "" {*}[term_centre $bterm] 0]
  }
  return $pins
}

proc spread_trunk_cells {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {round($::trunk_gap * $dbu)}]
  set step [expr {round($::trunk_step * $dbu)}]
  set moves 0
  for {set pass 0} {$pass < 50} {incr pass} {
    set moved 0
    foreach net $nets {
      set pins [trunk_pins $net]
      for {set i 0} {$i < [llength $pins] && !$moved} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $pins] && !$moved} {incr j} {
          lassign [lindex $pins $i] inst_i xi yi movable_i
          lassign [lindex $pins $j] inst_j xj yj movable_j
          if {$inst_i ne "" && $inst_i eq $inst_j} continue
          if {abs($xi - $xj) >= $gap || abs($yi - $yj) >= $gap} continue
          if {$movable_j} {
            set inst $inst_j
            set direction [expr {$xj >= $xi ? 1 : -1}]
          } elseif {$movable_i} {
            set inst $inst_i
            set direction [expr {$xi > $xj ? 1 : -1}]
          } else {
            utl::error FLW 64 "trunk net [$net getName]: two fixed pins within [format %.1f $::trunk_gap] um"
          }
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + $direction * $step}] $y
          utl::info FLW 65 [format "trunk cell %s moved %.1f um from a pin of %s" [$inst getName] \
            [expr {$direction * $::trunk_step}] [$net getName]]
          incr moves
          set moved 1
        }
      }
    }
    if {!$moved} {
      return $moves
    }
  }
  utl::error FLW 66 "trunk cells could not be spread in 50 passes"
}

# Trunk nets get their antenna diodes ahead of routing, so that no antenna
# repair touches a trunk net afterwards (a repaired net is routed again by
# the signal router, below the trunk layers). A net on a port gets one,
# since the wire outside the level is unknown, and so does a net whose pins
# span more than trunk_diode_span; the shorter nets stay far under the
# cumulative ratio of 200 at the trunk width. The diode stands at least
# trunk_gap from every pin of its net, in the row of the net's sinks, so that
# it is reached through the trunk layers like any other pin.
set trunk_diode_span 200.0

proc trunk_diodes {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {round($::trunk_gap * $dbu)}]
  set step [expr {round($::trunk_step * $dbu)}]
  set count 0
  foreach net $nets {
    set pins [trunk_pins $net]
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {![llength [$net getBTerms]] && $span <= $::trunk_diode_span} {
      utl::info FLW 74 [format "trunk net %s spans %.1f um and takes no diode" [$net getName] $span]
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {![llength $sinks]} {
      utl::error FLW 67 "trunk net [$net getName] has no sink"
    }
    set anchor [[lindex $sinks 0] getInst]
    if {[[$anchor getMaster] isBlock]} {
      lassign [term_centre [lindex $sinks 0]] ax ay
    } else {
      lassign [$anchor getLocation] ax ay
    }
    set core [[ord::get_db_block] getCoreArea]
    set width [[[ord::get_db] findMaster $::diode_master] getWidth]
    set placed 0
    foreach k {1 -1 2 -2 3 -3 4 -4} {
      set x [expr {$ax + $k * $step}]
      set clear [expr {$x >= [$core xMin] && $x + $width <= [$core xMax]}]
      foreach pin $pins {
        lassign $pin - px py
        if {abs($px - $x) < $gap && abs($py - $ay) < $gap} { set clear 0 }
      }
      if {$clear} {
        make_diode [diode_name trunk_diode [$net getName]] $net $x $ay
        set placed 1
        incr count
        break
      }
    }
    if {!$placed} {
      utl::error FLW 68 "no place for the antenna diode of trunk net [$net getName]"
    }
  }
  utl::info FLW 69 "$count trunk diodes placed"
}

# Trunk nets and their cells are held from repair and legalization once the
# trunk has its own routes: a resized, moved or buffered trunk cell sends its
# nets back to the signal router, below the trunk layers.
proc hold_trunks {nets} {
  foreach net $nets {
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      # held in every stage, also where an earlier one left the cell FIRM
      set_dont_touch [get_cells [$inst getName]]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        $inst setPlacementStatus FIRM
      }
    }
  }
}

# The routed paths of a trunk net from a DEF of the block: a list of
# {layer taper item...}, each item a POINT, RECT, TECH_VIA or VIA. The wires
# are read from a DEF, since the decoder gives no patch rectangles to a
# script. An unrouted net gives an empty list.
proc def_net_paths {text net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name [$net getName]
  # the net's statement in the NETS section (a port of the same name comes
  # first, in PINS)
  set nets_start [string first "\nNETS " $text]
  if {$nets_start < 0 || ![regexp -line -indices -start $nets_start "^\\s*- [string map {[ \\[ ] \\] . \\.} $name] " $text start]} {
    utl::error FLW 75 "trunk net $name is not in the DEF's nets"
  }
  set end [string first ";" $text [lindex $start 0]]
  set statement [string range $text [lindex $start 0] $end]
  set routed [string first "+ ROUTED" $statement]
  if {$routed < 0} { return {} }
  set tokens [regexp -all -inline {\S+} [string range $statement [expr {$routed + 8}] end-1]]
  set paths {}
  set path {}
  set state layer
  set x 0
  set y 0
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "NEW"} {
      lappend paths $path
      set path {}
      set state layer
      continue
    }
    if {$token eq "+"} break
    if {$state eq "layer"} {
      set path [list [$tech findLayer $token] 0]
      set state items
      continue
    }
    switch -- $token {
      TAPER { lset path 1 1 }
      ( {
        set close [lsearch -start $i $tokens )]
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
        if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
        lappend path [list POINT $x $y {*}[lrange $values 2 end]]
        set i $close
      }
      RECT {
        set close [lsearch -start $i $tokens )]
        lappend path [list RECT {*}[lrange $tokens [expr {$i + 2}] [expr {$close - 1}]]]
        set i $close
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          lappend path [list TECH_VIA $via]
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            utl::error FLW 76 "trunk net $name: unknown routing token $token"
          }
          lappend path [list VIA $via]
        }
      }
    }
  }
  lappend paths $path
  return $paths
}

# A net's wire written again from its paths, with the trunk rule on every
# path that is not tapered and lies on a layer of the rule.
proc encode_net_paths {net paths} {
  set rule [[ord::get_db_block] findNonDefaultRule trunk]
  if {[$net getWire] eq "NULL"} {
    odb::dbWire_create $net
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    lassign $path layer taper
    set layer_rule [$rule getLayerRule $layer]
    if {$taper || $layer_rule eq "NULL"} {
      $encoder newPath $layer ROUTED
    } else {
      $encoder newPath $layer ROUTED $layer_rule
    }
    foreach item [lrange $path 2 end] {
      switch [lindex $item 0] {
        POINT { $encoder addPoint {*}[lrange $item 1 end] }
        RECT { $encoder addRect {*}[lrange $item 1 4] }
        TECH_VIA { $encoder addTechVia [lindex $item 1] }
        VIA { $encoder addVia [lindex $item 1] }
      }
    }
  }
  $encoder end
}

# The detailed router tapers a non-default-rule net to the default width for
# the last 2 um into each pin, and this release has no switch to keep a net
# at full width. The pins that the trunk meets on trunk layers are
# trunk-wide (the partition's clk_core, the top's clock port), so each
# tapered path on a trunk layer is written again at the rule's width.
proc widen_trunk_tapers {nets def} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule trunk]
  set lowest [[$tech findLayer $::grade_trunk_from] getRoutingLevel]
  write_def $def
  set channel [open $def]
  set text [read $channel]
  close $channel
  set widened 0
  foreach net $nets {
    set name [$net getName]
    set paths [def_net_paths $text $net]
    if {![llength $paths]} continue
    set changed 0
    foreach index [lsearch -all $paths *] {
      lassign [lindex $paths $index] layer taper
      set points [llength [lsearch -all -index 0 [lindex $paths $index] POINT]]
      if {$taper && $points >= 2 && [$layer getRoutingLevel] >= $lowest && [$rule getLayerRule $layer] ne "NULL"} {
        lset paths $index 1 0
        incr changed
      }
    }
    if {!$changed} continue
    encode_net_paths $net $paths
    utl::info FLW 77 "trunk net $name: $changed tapered paths widened to the rule"
    incr widened $changed
  }
  file delete $def
  return $widened
}

# The signal router takes the room above a trunk pin for other nets and
# sends the trunk along Metal2 or Metal3 to the next free trunk track (a
# trunk routed alone, every other net hidden, left one such run of 3.6 um,
# against 7 to 14 um in the full run). The trunk nets are therefore routed
# alone first, with Metal3 closed outside a window round each trunk pin,
# and then held: each later detailed routing sees them as special nets
# under obstructions of their own shapes, widened on the trunk layers by
# the rule's extra spacing, so that no other net comes nearer than the
# rule's spacing and the router does not route them again.
set trunk_window 0.6

proc save_and_hide_nets {keep} {
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    if {[lsearch -exact $keep $net] >= 0 || [$net isSpecial]} continue
    if {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set saved $net $guides
    $net clearGuides
    $net setSpecial
  }
  return $saved
}

proc unhide_nets {saved} {
  dict for {net guides} $saved {
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer box congested term
      set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $made setIsConnectedToTerm $term
    }
  }
}

# rectangles of box less every window that it meets
proc subtract_windows {box windows} {
  set pieces [list $box]
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    set next {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$wx1 <= $x0 || $wx0 >= $x1 || $wy1 <= $y0 || $wy0 >= $y1} {
        lappend next $piece
        continue
      }
      if {$wx0 > $x0} { lappend next [list $x0 $y0 $wx0 $y1] }
      if {$wx1 < $x1} { lappend next [list $wx1 $y0 $x1 $y1] }
      set cx0 [expr {max($x0, $wx0)}]
      set cx1 [expr {min($x1, $wx1)}]
      if {$wy0 > $y0} { lappend next [list $cx0 $y0 $cx1 $wy0] }
      if {$wy1 < $y1} { lappend next [list $cx0 $wy1 $cx1 $y1] }
    }
    set pieces $next
  }
  return $pieces
}

proc route_trunks_alone {nets drc_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window [expr {round($::trunk_window * $dbu)}]
  set margin [expr {round(20.0 * $dbu)}]
  set die [$block getDieArea]
  set windows {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set b [$iterm getBBox]
      lappend windows [list [expr {[$b xMin] - $window}] [expr {[$b yMin] - $window}] \
        [expr {[$b xMax] + $window}] [expr {[$b yMax] + $window}]]
    }
  }
  set tech [ord::get_db_tech]
  set closed {}
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set b [$iterm getBBox]
      lappend xs [$b xMin] [$b xMax]
      lappend ys [$b yMin] [$b yMax]
    }
    if {![llength $xs]} continue
    set box [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
      [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
      [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
      [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
    foreach piece [subtract_windows $box $windows] {
      foreach layer {Metal2 Metal3} {
        lappend closed [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece]
      }
    }
  }
  utl::info FLW 15 "Metal2 and Metal3 closed outside [llength $windows] trunk pin windows by [llength $closed] obstructions"
  set saved [save_and_hide_nets $nets]
  detailed_route -output_drc $drc_file -droute_end_iter 20 -verbose 1
  foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
  }
  unhide_nets $saved
  clear_access_points
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 16 "trunk net [$net getName] was not routed alone"
    }
    utl::info FLW 17 "trunk net [$net getName] routed alone"
  }
}

# The router's pin access of the trunk-only run is taken out again, as in
# a database that the router has not seen: with it, the full run's router
# stopped in its write-back (signal 11 in dbITerm::setAccessPoint).
proc clear_access_points {} {
  set block [ord::get_db_block]
  set largest -1
  foreach inst [$block getInsts] {
    set largest [expr {max($largest, [$inst getPinAccessIdx])}]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    $inst setPinAccessIdx -1
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set i 0} {$i <= $largest} {incr i} {
            $mpin clearPinAccess $i
          }
        }
      }
    }
  }
}

# obstructions of a net's routed shapes, widened on layers of its rule
proc hold_trunk_wires {nets} {
  set block [ord::get_db_block]
  set made {}
  set unrouted {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      utl::warn FLW 57 "trunk net [$net getName] has no wire and is routed with the other nets"
      lappend unrouted $net
    }
  }
  set nets [lmap net $nets { expr {[lsearch -exact $unrouted $net] >= 0 ? [continue] : $net} }]
  # The router, run again in one session, takes up a held net's wire (the
  # top's clk_core lost its wire in an antenna round), so each net's paths
  # are kept here and written back when the nets are freed.
  set def build/trunk_hold_[pid].def
  write_def $def
  set channel [open $def]
  set text [read $channel]
  close $channel
  file delete $def
  set kept {}
  foreach net $nets {
    set paths [def_net_paths $text $net]
    if {![llength $paths]} {
      utl::error FLW 19 "trunk net [$net getName] has no wire to hold"
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set kept $net [list $paths $guides]
  }
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    set boxes {}
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getVia] }
          set bbox [$via getBBox]
          set dx [expr {[$box xMin] - [$bbox xMin]}]
          set dy [expr {[$box yMin] - [$bbox yMin]}]
          foreach part [$via getBoxes] {
            lappend boxes [list [$part getTechLayer] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
              [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
          }
        } else {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    # The path iterator gives no patch rectangles (RECT in the DEF), which
    # the router adds at pin access; without them other nets were routed
    # across two of them (two Metal3 shorts at sign-off in the trial).
    foreach path_items [lindex [dict get $kept $net] 0] {
      set layer [lindex $path_items 0]
      set x 0
      set y 0
      foreach item [lrange $path_items 2 end] {
        switch [lindex $item 0] {
          POINT {
            set x [lindex $item 1]
            set y [lindex $item 2]
          }
          TECH_VIA - VIA {
            set via [lindex $item 1]
            set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
          }
          RECT {
            lassign [lrange $item 1 4] dx0 dy0 dx1 dy1
            lappend boxes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
          }
        }
      }
    }
    foreach item $boxes {
      lassign $item layer x0 y0 x1 y1
      set extra 0
      if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set extra [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
      }
      lappend made [odb::dbObstruction_create $block $layer [expr {min($x0, $x1) - $extra}] [expr {min($y0, $y1) - $extra}] \
        [expr {max($x0, $x1) + $extra}] [expr {max($y0, $y1) + $extra}]]
    }
    $net clearGuides
    $net setSpecial
  }
  utl::info FLW 18 "[llength $nets] trunk nets held under [llength $made] obstructions"
  return [list $made $kept]
}

proc free_trunk_wires {nets held} {
  lassign $held obstructions kept
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set lost 0
  # The guides go back too: incremental global routing in a later stage
  # loads every net's guides and otherwise has no routes (EST-0005).
  dict for {net entry} $kept {
    lassign $entry paths guides
    $net clearSpecial
    if {[$net getWire] eq "NULL"} { incr lost }
    encode_net_paths $net $paths
    foreach guide $guides {
      lassign $guide layer via_layer box congested term
      set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $made setIsConnectedToTerm $term
    }
  }
  utl::info FLW 56 "[dict size $kept] trunk nets freed and written back from their held paths ($lost had lost their wire)"
}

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

# The router, run again on a routed database, rewrites a net with a
# non-default rule without its trunk segment (seen on the partition's
# clk_core: the Metal4 wire from the pin to the gate was lost, leaving the
# gate open). Ahead of every such run the trunk nets' wires are taken up,
# so that they are routed again from their guides as in the first run.
proc release_trunk_wires {} {
  foreach net [level_trunk_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 73 "trunk net [$net getName] taken up for rerouting"
    }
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
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
      set_dont_touch [get_cells [$inst getName]]
      $inst setPlacementStatus FIRM
    }
  }
}

# The detailed router tapers a non-default-rule net to the default width for
# the last 2 um into each pin, and this release has no switch to keep a net
# at full width. The pins that the trunk meets on trunk layers are
# trunk-wide (the partition's clk_core, the top's clock port), so each
# tapered path on a trunk layer is written again at the rule's width. The
# wires are read back from a DEF of the block, since the decoder gives no
# patch rectangles to a script.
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
    if {![regexp -line -indices "^\\s*- [string map {[ \\[ ] \\] . \\.} $name] " $text start]} {
      utl::error FLW 75 "trunk net $name is not in $def"
    }
    set end [string first ";" $text [lindex $start 0]]
    set statement [string range $text [lindex $start 0] $end]
    set routed [string first "+ ROUTED" $statement]
    if {$routed < 0} continue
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
    utl::info FLW 77 "trunk net $name: $changed tapered paths widened to the rule"
    incr widened $changed
  }
  file delete $def
  return $widened
}

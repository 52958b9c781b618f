proc spare_inputs {master} {
  lmap mterm [$master getMTerms] {
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
  }
}

proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # group recipe
  set gates {
    inverter sg13g2_inv_2 2
    nand sg13g2_nand2_2 2
    nor sg13g2_nor2_2 2
    aoi sg13g2_a21oi_2 1
    oai sg13g2_o21ai_1 1
    mux sg13g2_mux2_2 1
    xor sg13g2_xor2_1 1
    buffer sg13g2_buf_4 1
  }
  set flop_master sg13g2_sdfrbpq_1
  set flop_every 4
  set flop_low {D SCD SCE}
  set flop_high {RESET_B}
  # Each tie cell drives eight pins at most, the kit's fanout limit, so a
  # group has three of them, or five with a flop.
  set tie_fanout 8
  set masters [list $flop_master sg13g2_tielo sg13g2_tiehi]
  foreach {role master count} $gates { lappend masters $master }
  foreach name $masters {
    if {[$db findMaster $name] eq "NULL"} {
      utl::error FLW 37 "no master $name for the spare cells"
    }
  }

  # groups from the cell count
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
  }
  set group_gates 0
  foreach {role master count} $gates { incr group_gates $count }
  set groups [expr {max(1, int(round(0.01 * $cells / ($group_gates + 1.0 / $flop_every))))}]

  # cells of a group, ties last
  set plans {}
  set spans {}
  foreach flop {0 1} {
    set plan {}
    set low 0
    foreach {role master count} $gates {
      for {set index 0} {$index < $count} {incr index} {
        lappend plan [expr {$count > 1 ? "${role}_$index" : $role}] $master
        incr low [llength [spare_inputs [$db findMaster $master]]]
      }
    }
    set high 0
    if {$flop} {
      lappend plan flop $flop_master
      incr low [llength $flop_low]
      incr high [llength $flop_high]
    }
    for {set index 0} {$index < ($low + $tie_fanout - 1) / $tie_fanout} {incr index} {
      lappend plan tie_low_$index sg13g2_tielo
    }
    for {set index 0} {$index < ($high + $tie_fanout - 1) / $tie_fanout} {incr index} {
      lappend plan tie_high_$index sg13g2_tiehi
    }
    set span 0
    foreach {role master} $plan { incr span [[$db findMaster $master] getWidth] }
    dict set plans $flop $plan
    dict set spans $flop $span
  }
  set span [dict get $spans 1]

  # rows that blockages leave open, the port diodes' rows aside
  set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
  set segments {}
  set area 0.0
  foreach row [$block getRows] {
    if {[string match diode_row_* [$row getName]]} continue
    set box [$row getBBox]
    set covered 0
    foreach blockage $blockages {
      if {[$blockage xMin] <= [$box xMin] && [$blockage xMax] >= [$box xMax] \
          && [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} { set covered 1 }
    }
    if {$covered} continue
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  if {![llength $segments]} {
    utl::error FLW 37 "no open row for the spare cells"
  }
  set left [tcl::mathfunc::min {*}[lmap segment $segments { lindex $segment 0 }]]
  set bottom [tcl::mathfunc::min {*}[lmap segment $segments { lindex $segment 1 }]]
  set right [tcl::mathfunc::max {*}[lmap segment $segments { lindex $segment 2 }]]
  set top [tcl::mathfunc::max {*}[lmap segment $segments { lindex $segment 3 }]]
  set row_height [expr {[lindex $segments 0 3] - [lindex $segments 0 1]}]

  # The grid starts with as many points as groups, at the pitch that gives
  # each group an equal share of the rows, and gains a column or a line, on
  # its wider pitch, until enough points fall on a row with room for the
  # widest group. Points under a macro or a blockage are skipped.
  set lines [expr {max(1, int(round(($top - $bottom) / sqrt($area / $groups))))}]
  set columns [expr {($groups + $lines - 1) / $lines}]
  while 1 {
    set pitch_x [expr {double($right - $left) / $columns}]
    set pitch_y [expr {double($top - $bottom) / $lines}]
    set places {}
    for {set line 0} {$line < $lines} {incr line} {
      set y [expr {round($bottom + ($line + 0.5) * $pitch_y)}]
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($left + ($column + 0.5) * $pitch_x)}]
        foreach segment $segments {
          lassign $segment x_min y_min x_max y_max orient site
          if {$y < $y_min || $y >= $y_max || $x < $x_min || $x > $x_max || $x_max - $x_min < $span} continue
          set start [expr {$x_min + (($x - $span / 2 - $x_min) / $site) * $site}]
          set start [expr {min(max($start, $x_min), $x_min + (($x_max - $x_min - $span) / $site) * $site)}]
          set clear 1
          foreach blockage $blockages {
            if {$start < [$blockage xMax] && [$blockage xMin] < $start + $span \
                && $y_min < [$blockage yMax] && [$blockage yMin] < $y_max} { set clear 0 }
          }
          if {$clear} {
            lappend places [list $start $y_min $orient]
          }
          break
        }
      }
    }
    if {[llength $places] >= $groups} break
    if {$pitch_x >= $pitch_y && $pitch_x > $span} {
      incr columns
    } elseif {$pitch_y > $row_height} {
      incr lines
    } else {
      utl::error FLW 37 "no room for spare group [llength $places] of $groups"
    }
  }

  # functional flops whose clock the spare flops share
  set clocked {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend clocked [list {*}[$inst getLocation] $net]
    }
  }

  # groups, spread evenly over the places found
  set counts {}
  set held {}
  set spare_area 0.0
  for {set group 0} {$group < $groups} {incr group} {
    lassign [lindex $places [expr {$group * [llength $places] / $groups}]] x y orient
    set flop [expr {$group % $flop_every == 0}]
    set members {}
    foreach {role master_name} [dict get $plans $flop] {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${group}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      dict set members $role $inst
      dict incr counts $master_name
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }

    # ties
    set low {}
    set high {}
    dict for {role inst} $members {
      if {$role eq "flop"} {
        foreach pin $flop_low { lappend low [$inst findITerm $pin] }
        foreach pin $flop_high { lappend high [$inst findITerm $pin] }
      } elseif {![string match tie_* $role]} {
        foreach pin [spare_inputs [$inst getMaster]] { lappend low [$inst findITerm $pin] }
      }
    }
    foreach {level pins output} [list low $low L_LO high $high L_HI] {
      for {set index 0} {$index * $tie_fanout < [llength $pins]} {incr index} {
        set net [odb::dbNet_create $block spare_${group}_${level}_$index]
        [[dict get $members tie_${level}_$index] findITerm $output] connect $net
        foreach pin [lrange $pins [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
          $pin connect $net
        }
      }
    }

    # The flop takes the clock net of the nearest functional flop, so that
    # the tree builder takes it as a sink of that branch and no register is
    # left unclocked (FLW-0021). It stays off the scan chains.
    if {$flop} {
      set inst [dict get $members flop]
      lassign [$inst getLocation] flop_x flop_y
      set best ""
      foreach entry $clocked {
        lassign $entry other_x other_y net
        set distance [expr {abs($other_x - $flop_x) + abs($other_y - $flop_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
      if {$best eq ""} {
        utl::error FLW 37 "no clocked flop for spare_${group}_flop"
      }
      [$inst findITerm CLK] connect [lindex $best 1]
    }

    dict for {role inst} $members {
      if {$role ne "flop"} { lappend held $inst }
    }
  }

  # Supplies are joined before the gates and ties are held, since
  # global_connect skips a dont_touch cell (ODB-0383). A dont_touch flop
  # stops the tree builder (ODB-0370), so the flops stay free.
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  set dbu [$block getDbUnitsPerMicron]
  set masters [join [lmap master [lsort [dict keys $counts]] { format "%s %d" $master [dict get $counts $master] }] ", "]
  utl::info FLW 28 [format "%d spare groups on a %.1f x %.1f um grid over %d cells, %.0f um2: %s" \
    $groups [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $cells [expr {$spare_area / $dbu / $dbu}] $masters]
}

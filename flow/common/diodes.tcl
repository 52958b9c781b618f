# Antenna diodes placed by design, ahead of routing.
#
# A level cannot know how long a wire outside it runs to one of its input
# ports, so every input port gets a diode inside the level, fixed in the row
# site under the port's pin, where the router joins it on the pin's layer or
# below. The antenna repair after routing then has no port net to mend. Clock ports get theirs once the tree is built (trunk.tcl and
# clock_port_diodes), since a diode on a clock net before the tree would be
# taken for a clock sink.

set diode_master sg13g2_antennanp

proc diode_name {prefix text} {
  return ${prefix}_[regsub -all {[^A-Za-z0-9_]} $text _]
}

proc make_diode {name net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 90 "no $::diode_master in the libraries"
  }
  set diode [odb::dbInst_create $block $master $name]
  if {$diode eq "NULL"} {
    utl::error FLW 91 "diode $name could not be made"
  }
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  return $diode
}

# routing direction of a port's pin layer
proc pin_direction {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getDirection]
    }
  }
  return VERTICAL
}

# centre of a pin in database units
proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Obstacles for pinned diodes: fixed and firm cells, by row height band.
proc diode_obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    if {[string match diode_row_fill_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The free row site whose diode pin lies nearest to a pin's centre, with a
# gap of two sites to every obstacle, in rows that no placement blockage
# covers and in the diode rows. Rows up to four row heights beyond the
# nearest one and 24 sites either side of the point are searched. An offset
# across the pin's routing direction costs ten times one along it, so that
# the pin's own layer runs straight onto the diode, in a further row if need
# be, rather than from a column beside it through the layer above.
proc diode_site {x y width obstacles direction} {
  set master [[ord::get_db] findMaster $::diode_master]
  set anode [[$master findMTerm A] getBBox]
  set cell_height [$master getHeight]
  set block [ord::get_db_block]
  set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
  set nearest ""
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![string match diode_row_* [$row getName]]} {
      set covered 0
      foreach blockage $blockages {
        if {[$blockage xMin] <= [$box xMin] && [$blockage xMax] >= [$box xMax] \
            && [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} { set covered 1 }
      }
      if {$covered} continue
    }
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set distance [expr {$dx + $dy}]
    lappend rows [list $distance $row]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest eq ""} { return "" }
  set best ""
  set best_cost 0
  foreach entry $rows {
    lassign $entry distance row
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    if {$distance > $nearest + 4 * $height} continue
    set gap [expr {2 * $site_width}]
    set origin [$box xMin]
    set sites [expr {([$box xMax] - $origin) / $site_width}]
    set span [expr {$width / $site_width}]
    set centre [expr {round(double($x - $width / 2 - $origin) / $site_width)}]
    set centre [expr {max(0, min($sites - $span, $centre))}]
    for {set offset -24} {$offset <= 24} {incr offset} {
      set column [expr {$centre + $offset}]
      if {$column < 0 || $column + $span > $sites} continue
      set left [expr {$origin + $column * $site_width}]
      set right [expr {$left + $width}]
      set clear 1
      foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax]} continue
        if {$ox1 + $gap <= $left || $ox0 >= $right + $gap} continue
        set clear 0
        break
      }
      if {!$clear} continue
      set pin_left [expr {$left + [$anode xMin]}]
      set pin_right [expr {$left + [$anode xMax]}]
      if {[$row getOrient] eq "MX"} {
        set pin_bottom [expr {[$box yMin] + $cell_height - [$anode yMax]}]
        set pin_top [expr {[$box yMin] + $cell_height - [$anode yMin]}]
      } else {
        set pin_bottom [expr {[$box yMin] + [$anode yMin]}]
        set pin_top [expr {[$box yMin] + [$anode yMax]}]
      }
      set dx [expr {max(0, max($pin_left - $x, $x - $pin_right))}]
      set dy [expr {max(0, max($pin_bottom - $y, $y - $pin_top))}]
      if {$direction eq "VERTICAL"} {
        set cost [expr {10 * $dx + $dy}]
      } else {
        set cost [expr {$dx + 10 * $dy}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best [list $left [$box yMin] [$row getOrient]]
        set best_cost $cost
      }
    }
  }
  return $best
}

# A diode fixed in the row site nearest to a pin, so that the router joins
# it to the pin before the net goes anywhere else.
proc pin_diode {name net x y direction obstacles_var} {
  upvar $obstacles_var obstacles
  set master [[ord::get_db] findMaster $::diode_master]
  set width [$master getWidth]
  set site [diode_site $x $y $width $obstacles $direction]
  if {$site eq ""} {
    utl::error FLW 27 "no free row site near [format {(%.2f, %.2f)} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] for $name"
  }
  lassign $site left bottom orient
  set diode [make_diode $name $net $left $bottom]
  $diode setOrient $orient
  $diode setLocation $left $bottom
  $diode setPlacementStatus FIRM
  lappend obstacles [list $left $bottom [expr {$left + $width}] [expr {$bottom + [$master getHeight]}]]
  return $diode
}

# One diode on each input port net, fixed under the port's pin. Clock ports
# and ports that drive no cell input are left out.
proc port_diodes {skip} {
  set block [ord::get_db_block]
  set obstacles [diode_obstacles]
  set count 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[lsearch -exact $skip [$bterm getName]] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {!$sinks} continue
    lassign [term_centre $bterm] x y
    pin_diode [diode_name port_diode [$bterm getName]] $net $x $y [pin_direction $bterm] obstacles
    incr count
  }
  utl::info FLW 92 "$count input port diodes placed under their pins"
  return $count
}

# One diode on each SRAM input but the clock, fixed in the row site nearest
# to the pin. The SRAM's pins lie on Metal2 along its lower edge, and a net
# that reaches one on a long Metal3 run before any wire joins its driver
# would otherwise charge the pin's gate through that run alone.
proc sram_diodes {} {
  set block [ord::get_db_block]
  set obstacles [diode_obstacles]
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match *_CLK $pin]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lassign [term_centre $iterm] x y
      pin_diode [diode_name sram_diode [$inst getName]_$pin] $net $x $y VERTICAL obstacles
      incr count
    }
  }
  utl::info FLW 38 "$count SRAM input diodes placed beside their pins"
  return $count
}

# The partition's abstract states the diffusion of each output's driver,
# which the top's antenna repair then counts at every layer, while on the
# wafer a long top wire into a gate is not protected by a driver that joins
# it only higher up. Each gate that a partition output drives at the top
# gets a diode of its own, sink_diode_<gate>_<pin>, beside it. Repair adds
# gates to these nets at every stage (a hold buffer between a partition pin
# and its register, say), so this runs after each repair and its
# legalization: a gate without its diode gets one at its legal place, and a
# diode that repair left on another net goes back onto the gate's net,
# beside the gate. The diodes are placed, not fixed, and the legalization
# that follows puts them in the nearest free sites. A diode that stands
# away from its gate stays where it is: in the crowded middle of the top's
# spine, a diode moved back beside its gate comes to rest as far away
# again, and an ECO pass would route its net again each time. Returns the
# number of diodes made or moved.
proc partition_output_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      foreach sink [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$net getITerms]] {
        if {![$sink isInputSignal]} continue
        set gate_master [[$sink getInst] getMaster]
        if {[$gate_master isBlock] || [$gate_master getName] eq $::diode_master} continue
        lappend sinks $net $sink
      }
    }
  }
  return $sinks
}

proc partition_sink_diodes {} {
  set block [ord::get_db_block]
  set made 0
  set moved 0
  foreach {net sink} [partition_output_sinks] {
    set gate [$sink getInst]
    lassign [$gate getLocation] x y
    set name [diode_name sink_diode [$gate getName]_[[$sink getMTerm] getName]]
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      make_diode $name $net $x $y
      incr made
      continue
    }
    set pin [$diode findITerm A]
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getName] eq [$net getName]} continue
    $pin disconnect
    $pin connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 78 "diodes beside the gates that partition outputs drive: $made made, $moved moved"
  return [expr {$made + $moved}]
}

# Every gate that a partition output drives has its diode on the same net,
# or the flow stops. The distance from each gate's input pin to its diode's
# pin is reported: how many stand over 20 um away, and the farthest.
proc report_sink_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set far 0
  set worst 0
  set worst_name ""
  foreach {net sink} [partition_output_sinks] {
    set gate [$sink getInst]
    set name [diode_name sink_diode [$gate getName]_[[$sink getMTerm] getName]]
    set diode [$block findInst $name]
    if {$diode eq "NULL" || [[$diode findITerm A] getNet] eq "NULL" \
        || [[[$diode findITerm A] getNet] getName] ne [$net getName]} {
      utl::error FLW 79 "gate [$gate getName] on partition output net [$net getName] has no diode"
    }
    lassign [term_centre $sink] x y
    lassign [term_centre [$diode findITerm A]] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$distance > 20.0} { incr far }
    if {$distance > $worst} {
      set worst $distance
      set worst_name [$gate getName]
    }
    incr count
  }
  utl::info FLW 29 [format "%d gates on partition output nets, each with its diode; %d over 20 um from it, farthest %.2f um (%s)" \
    $count $far $worst $worst_name]
}

# At the top, each input of a hardened partition gets a diode outside it,
# block_diode_<partition>_<pin>, fixed in the free row site nearest to the
# pin, as the top's input ports do: the partition's own diode under the pin
# can be joined from a layer above it (make diode-joins), and the top wire
# then reaches the partition's gates before any diode. Clock inputs take the
# trunk's diodes after the tree (trunk.tcl).
proc partition_input_diodes {} {
  set block [ord::get_db_block]
  set obstacles [diode_obstacles]
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net isSpecial]} continue
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set sta_pin [sta::find_pin $pin_name]
      if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        utl::error FLW 36 "no timing pin $pin_name"
      }
      if {[sta::is_clock $sta_pin]} continue
      lassign [term_centre $iterm] x y
      set direction VERTICAL
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set direction [[$box getTechLayer] getDirection]
          break
        }
        break
      }
      pin_diode [diode_name block_diode [$inst getName]_[[$iterm getMTerm] getName]] $net $x $y $direction obstacles
      incr count
    }
  }
  utl::info FLW 99 "$count partition input diodes placed beside their pins"
  return $count
}

# SRAM clock pins get their diodes once the tree is built, for the same
# reason as clock ports: the SRAM's own wire takes up to two fifths of the
# ratio behind every input pin, the clock's as well.
proc sram_clock_diodes {} {
  set block [ord::get_db_block]
  set obstacles [diode_obstacles]
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {![string match *_CLK $pin] || [$iterm getNet] eq "NULL"} continue
      set name [diode_name sram_diode [$inst getName]_$pin]
      if {[$block findInst $name] ne "NULL"} continue
      lassign [term_centre $iterm] x y
      pin_diode $name [$iterm getNet] $x $y VERTICAL obstacles
      incr count
    }
  }
  utl::info FLW 22 "$count SRAM clock pin diodes placed beside their pins"
  return $count
}

# Clock ports that are not trunk nets: one diode fixed under the pin, once
# the tree is built.
proc clock_port_diodes {ports} {
  set block [ord::get_db_block]
  set obstacles [diode_obstacles]
  set count 0
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 93 "no clock port $name"
    }
    set net [$bterm getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {!$sinks} {
      utl::error FLW 94 "clock port $name drives no cell"
    }
    lassign [term_centre $bterm] x y
    pin_diode [diode_name port_diode $name] $net $x $y [pin_direction $bterm] obstacles
    incr count
  }
  utl::info FLW 95 "$count clock port diodes placed under their pins"
}

# Repair that buffers a port's, an SRAM pin's or a partition input's net
# leaves the pin's diode on whichever net its own pin ends up on, behind the
# new buffers. Each such diode goes back onto the net of the pin it serves,
# and stays where it is.
proc restore_port_diodes {} {
  set block [ord::get_db_block]
  set served {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    lappend served [diode_name port_diode [$bterm getName]] [$bterm getNet]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set prefix [expr {[string match RM_IHPSG13_* [$master getName]] ? "sram_diode" : "block_diode"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend served [diode_name $prefix [$inst getName]_[[$iterm getMTerm] getName]] [$iterm getNet]
    }
  }
  set moved 0
  foreach {name net} $served {
    set diode [$block findInst $name]
    if {$diode eq "NULL" || $net eq "NULL"} continue
    set pin [$diode findITerm A]
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getName] eq [$net getName]} continue
    $pin disconnect
    $pin connect $net
    incr moved
  }
  utl::info FLW 54 "$moved pin diodes put back on the nets of their pins"
  return $moved
}

# Rows named diode_row_* (the top's channel) hold port diodes alone. The
# channel's placement blockage gives way over them, since the placer takes
# a cell under a blockage for one outside the rows. Run again after each
# diode placed.
proc open_diode_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    if {[string match diode_row_* [$row getName]]} { lappend rows $row }
  }
  if {![llength $rows]} return

  # blockages cut around the rows
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set spans [list [list [$box yMin] [$box yMax]]]
    foreach row $rows {
      set band [$row getBBox]
      if {[$band xMax] <= [$box xMin] || [$band xMin] >= [$box xMax]} continue
      set cut {}
      foreach span $spans {
        lassign $span low high
        if {[$band yMax] <= $low || [$band yMin] >= $high} {
          lappend cut $span
          continue
        }
        if {[$band yMin] > $low} { lappend cut [list $low [$band yMin]] }
        if {[$band yMax] < $high} { lappend cut [list [$band yMax] $high] }
      }
      set spans $cut
    }
    if {$spans eq [list [list [$box yMin] [$box yMax]]]} continue
    set left [$box xMin]
    set right [$box xMax]
    odb::dbBlockage_destroy $blockage
    foreach span $spans {
      odb::dbBlockage_create $block $left [lindex $span 0] $right [lindex $span 1]
    }
  }

  # Free sites between the diodes are filled now and held, since the
  # placer would take a cell under a blockage for one outside the rows,
  # and empty sites leave notches between the wells of diodes in
  # neighbouring rows (NW.b).
  foreach inst [$block getInsts] {
    if {[string match diode_row_fill_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  set masters {}
  foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    set master [[ord::get_db] findMaster $name]
    lappend masters [list [$master getWidth] $master]
  }
  set count 0
  foreach row $rows {
    set band [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMin] != [$band yMin] || [$box xMax] <= [$band xMin] || [$box xMin] >= [$band xMax]} continue
      lappend taken [list [$box xMin] [$box xMax]]
    }
    lappend taken [list [$band xMax] [$band xMax]]
    set edge [$band xMin]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span low high
      while {$edge < $low} {
        foreach entry $masters {
          lassign $entry width master
          if {$edge + $width <= $low} break
        }
        set column [expr {($edge - [$band xMin]) / $site_width}]
        set fill [odb::dbInst_create $block $master diode_row_fill_[$row getName]_$column]
        $fill setOrient [$row getOrient]
        $fill setLocation $edge [$band yMin]
        $fill setPlacementStatus FIRM
        set edge [expr {$edge + $width}]
        incr count
      }
      set edge [expr {max($edge, $high)}]
    }
  }
  utl::info FLW 49 "[llength $rows] diode rows opened, $count fill cells over their free sites"
}


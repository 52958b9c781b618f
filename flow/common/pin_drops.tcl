# Trunk drops onto the pins of hardened blocks.
#
# A trunk net enters a partition's clk_core pin from above: a via from the
# trunk's Metal5 run and a short Metal4 drop onto the 0.4 um Metal4 pin. The
# router puts the drop on its own track, which can lie off the pin's centre
# line, and tapers it to the layer's default width inside the pin; once the
# taper is widened to the trunk rule, the drop overhangs the pin into the
# block's obstruction. In the clean-checkout build of 2636db5 the drop lay
# 0.095 um off both pins of clknet_1_0__leaf_core_gated_clk, and sign-off's
# routing check read two Metal4 shorts with u_branch2 and u_branch3.
#
# Each drop whose trunk-width wire would overhang such a pin is moved onto
# the pin's centre line, with the via and the wire ends that share its
# track within a few microns of the pin, so that the wire covers the pin
# exactly. The net's routing is edited in the block's DEF and read back by
# the DEF reader, as the wires hold patches (RECT) that odb's wire decoder
# does not give to Tcl. A move that would bend a path, or a net that is not
# read back, stops the stage.

proc center_block_pin_drops {def} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {5 * $dbu}]
  set edits {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    # pin shapes of hardened blocks on the layers that the rule widens, in
    # the block's coordinates
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      set width [$master getWidth]
      set height [$master getHeight]
      set bbox [$inst getBBox]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$rule getLayerRule $layer] eq "NULL"} continue
          set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
          switch -- [$inst getOrient] {
            R0 { }
            MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            R180 {
              lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
              lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            default {
              utl::error FLW 92 "[$inst getName]: orientation [$inst getOrient] is not placed by the pin drop stage"
            }
          }
          lappend pins [list $layer [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
            [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    if {![llength $pins]} continue

    # wire segments on a pin's layer that overlap the pin and, at the
    # rule's width, overhang it
    set moves {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {![$box isSegment]} continue
        foreach pin $pins {
          lassign $pin layer px0 py0 px1 py1 pin_name
          if {[$box getTechLayer] ne $layer} continue
          if {[$box xMax] <= $px0 || [$box xMin] >= $px1 || [$box yMax] <= $py0 || [$box yMin] >= $py1} continue
          set half [expr {[[$rule getLayerRule $layer] getWidth] / 2}]
          set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
          if {$vertical} {
            set cross [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre [expr {($px0 + $px1) / 2}]
            set pin_half [expr {($px1 - $px0) / 2}]
          } else {
            set cross [expr {([$box yMin] + [$box yMax]) / 2}]
            set centre [expr {($py0 + $py1) / 2}]
            set pin_half [expr {($py1 - $py0) / 2}]
          }
          if {$half <= $pin_half && abs($cross - $centre) + $half > $pin_half} {
            lappend moves [list $vertical $cross $centre $px0 $py0 $px1 $py1 $pin_name]
          }
        }
      }
    }
    if {[llength $moves]} {
      dict set edits [$net getName] [lsort -unique $moves]
    }
  }
  if {![dict size $edits]} {
    return 0
  }

  write_def $def
  set channel [open $def]
  set text [read $channel]
  close $channel
  regexp {^.*?\nUNITS DISTANCE MICRONS \d+ ;\n} $text header
  set statements {}
  dict for {name moves} $edits {
    if {![regexp -line -indices "^\\s*- [string map {[ \\[ ] \\] . \\.} $name] " $text start]} {
      utl::error FLW 95 "trunk net $name is not in $def"
    }
    set statement [string range $text [lindex $start 0] [string first ";" $text [lindex $start 0]]]
    # Each point ( x y [ext] ) on a moved track near its pin takes the pin's
    # centre line; '*' repeats the path's previous coordinate.
    set x ""
    set y ""
    set previous ""
    set position [string first "+ ROUTED" $statement]
    if {$position < 0} {
      utl::error FLW 97 "trunk net $name has no routing in $def"
    }
    set edited [string range $statement 0 [expr {$position - 1}]]
    set pattern {\(\s*(\S+)\s+(\S+)((?:\s+-?\d+)?)\s*\)|\mNEW\M}
    while {[regexp -start $position -indices $pattern $statement whole xi yi ei]} {
      append edited [string range $statement $position [expr {[lindex $whole 0] - 1}]]
      set token [string range $statement {*}$whole]
      set position [expr {[lindex $whole 1] + 1}]
      if {$token eq "NEW"} {
        set x ""
        set y ""
        set previous ""
        append edited $token
        continue
      }
      set tx [string range $statement {*}$xi]
      set ty [string range $statement {*}$yi]
      set extension [string range $statement {*}$ei]
      if {$tx ne "*"} { set x $tx }
      if {$ty ne "*"} { set y $ty }
      set new_x $x
      set new_y $y
      foreach move $moves {
        lassign $move vertical cross centre px0 py0 px1 py1
        if {$vertical && $x == $cross && $y >= $py0 - $reach && $y <= $py1 + $reach} {
          set new_x $centre
        } elseif {!$vertical && $y == $cross && $x >= $px0 - $reach && $x <= $px1 + $reach} {
          set new_y $centre
        }
      }
      if {$previous ne "" && [lindex $previous 0] != $new_x && [lindex $previous 1] != $new_y} {
        utl::error FLW 93 "trunk net $name: moving its drop onto the pin would bend a path"
      }
      set previous [list $new_x $new_y]
      append edited "( $new_x $new_y$extension )"
    }
    append edited [string range $statement $position end]
    lappend statements $edited
  }
  set channel [open $def w]
  puts $channel "${header}NETS [llength $statements] ;"
  foreach statement $statements {
    puts $channel $statement
  }
  puts $channel "END NETS\nEND DESIGN"
  close $channel

  dict for {name moves} $edits {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  # The reader, given nets alone, must leave the rest of the block as it was.
  set before [list [llength [$block getRows]] [llength [$block getInsts]] [llength [$block getNets]] \
    [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
  read_def -floorplan_initialize $def
  set after [list [llength [$block getRows]] [llength [$block getInsts]] [llength [$block getNets]] \
    [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
  if {$before ne $after} {
    utl::error FLW 98 "reading the moved drops changed the block (rows, cells, nets, die: $before, then $after)"
  }
  set moved 0
  dict for {name moves} $edits {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      utl::error FLW 96 "trunk net $name was not read back from $def"
    }
    foreach move $moves {
      lassign $move vertical cross centre - - - - pin_name
      utl::info FLW 90 [format "trunk net %s: drop onto %s moved by %.3f um onto the pin's centre line" \
        $name $pin_name [expr {($centre - $cross) / double($dbu)}]]
      incr moved
    }
  }
  file delete $def
  return $moved
}

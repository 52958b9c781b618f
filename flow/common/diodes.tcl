# Antenna diodes placed by design, ahead of routing.
#
# A level cannot know how long a wire outside it runs to one of its input
# ports, so every input port gets a diode inside the level, beside the cell
# that the port drives. The antenna repair after routing then has no port
# net to mend. Clock ports get theirs once the tree is built (trunk.tcl and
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

# centre of a pin in database units
proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One diode on each input port net, at the input pin nearest to the port.
# Clock ports and ports that drive no cell input are left out.
proc port_diodes {skip} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[lsearch -exact $skip [$bterm getName]] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lassign [term_centre $bterm] px py
    set nearest ""
    set best 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [term_centre $iterm] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $iterm
        set best $distance
      }
    }
    if {$nearest eq ""} continue
    set location [[$nearest getInst] getLocation]
    make_diode [diode_name port_diode [$bterm getName]] $net [lindex $location 0] [lindex $location 1]
    incr count
  }
  utl::info FLW 92 "$count input port diodes placed"
  return $count
}

# Clock ports that are not trunk nets: one diode beside the first cell that
# the port drives, once the tree is built.
proc clock_port_diodes {ports} {
  set block [ord::get_db_block]
  set count 0
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 93 "no clock port $name"
    }
    set net [$bterm getNet]
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set sink $iterm; break }
    }
    if {$sink eq ""} {
      utl::error FLW 94 "clock port $name drives no cell"
    }
    set location [[$sink getInst] getLocation]
    make_diode [diode_name port_diode $name] $net [lindex $location 0] [lindex $location 1]
    incr count
  }
  utl::info FLW 95 "$count clock port diodes placed"
}

# Repair that buffers a port's net leaves the port's diode on whichever net
# its pin ends up on, behind the new buffers, and the port's own wire is
# then unprotected. Each port diode goes back onto its port's net, beside
# the input pin there nearest to the port, ahead of legalization.
proc restore_port_diodes {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set diode [$block findInst [diode_name port_diode [$bterm getName]]]
    if {$diode eq "NULL"} continue
    set net [$bterm getNet]
    set pin [$diode findITerm A]
    if {[[$pin getNet] getName] eq [$net getName]} continue
    lassign [term_centre $bterm] px py
    set nearest ""
    set best 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [term_centre $iterm] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $iterm
        set best $distance
      }
    }
    if {$nearest eq ""} continue
    $pin disconnect
    $pin connect $net
    set location [[$nearest getInst] getLocation]
    $diode setLocation {*}$location
    $diode setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 54 "$moved port diodes put back on their port nets"
  return $moved
}

# trunk from the port to u_branch_gate
assign_trunk [level_trunk_nets]

# The tree builder would give the SRAMs a macro tree of their own, which
# came out about 0.3 ns ahead of the earliest register and 0.5 ns ahead of
# the latest (runs/closure.rst). Their clock pins are taken off the net while
# the register tree is built, and hung on it afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm A_CLK]
  lappend sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}

# Tree below the gate. Its wires are buffered every 100 um within the tree,
# so that every branch of a level has the same buffers; long-wire repair
# after the tree added one or two buffers to some branches only, which
# spread the register arrivals by 0.35 ns.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load

# The tree's root stands at the centre of the registers, 700 um from the
# gate, and the one-size gate can't drive that wire within the clock slew
# limit, so the root wire is buffered.
repair_clock_nets -max_wire_length 400

# Each SRAM clock pin goes on a leaf net of the register tree: a net of
# register clock pins with room under the fanout limit, within 150 um of the
# SRAM's clock pin, whose arrival at the slow corner is nearest the tenth
# percentile of the register arrivals. The SRAM then clocks with the early
# registers, not ahead of them, and its read paths lose as little of their
# margin as the tree allows.
source constraints/grade.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 10}]]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set loads 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
  }
  if {$leaf && $loads > 0 && $loads < $grade_fanout} {
    set output [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend leaves [list $net {*}[term_centre $driver] [get_property $output arrival_max_rise]]
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clock_pins {
  lassign $entry pin -
  lassign [term_centre $pin] px py
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y arrival
    if {abs($x - $px) + abs($y - $py) > 150 * $dbu} continue
    set off [expr {abs($arrival - $target)}]
    if {$best eq "" || $off < [lindex $best 1]} {
      set best [list $net $off $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 13 "no leaf net of the register tree within 150 um of [[$pin getInst] getName]/A_CLK"
  }
  lassign $best net - arrival
  $pin connect $net
  set leaves [lmap leaf $leaves { expr {[lindex $leaf 0] eq $net ? [continue] : $leaf} }]
  utl::info FLW 14 [format "%s/A_CLK on %s (leaf arrival %.3f ns, target %.3f ns)" \
    [[$pin getInst] getName] [$net getName] $arrival $target]
}
unset_propagated_clock [all_clocks]

# the trunk's antenna diode, reached through the trunk layers
trunk_diodes [level_trunk_nets]

source flow/rake_top/setup.tcl
foreach lef $lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops before anything is sized or gridded
source flow/scan/replace.tcl

# partitions and the top's own cells
set partitions {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rake_branch"} {
    lappend partitions [$inst getName]
    set partition_width [expr {[$master getWidth] / double($dbu)}]
    set partition_height [expr {[$master getHeight] / double($dbu)}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[lsort $partitions] ne {u_branch0 u_branch1 u_branch2 u_branch3}} {
  utl::error FLW 30 "expected u_branch0 to u_branch3, found $partitions"
}

# The spine holds the top's cells at half density after the tree and timing
# repair, over the die's width inside the margins.
set site_width 0.48
set row_height 3.78
set channel 29.76
set margin_x [expr {42 * $site_width}]
set margin_y [expr {5 * $row_height}]
set growth 1.18
set spine_density 0.5
set die_width [expr {2.0 * $partition_width + $channel + 2.0 * $margin_x}]
set spine_length [expr {$die_width - 2.0 * $margin_x}]
set spine_rows [expr {int(ceil($cell_area * $growth / $spine_density / $spine_length / $row_height))}]
set spine [expr {$spine_rows * $row_height}]
set die_height [expr {2.0 * $partition_height + $spine + 2.0 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "die %.2f x %.2f um, partitions %.2f x %.2f um, spine %.2f um, channel %.2f um, cells %.0f um2" \
  $die_width $die_height $partition_width $partition_height $spine $channel $cell_area]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions in a 2x2 array around the spine. The mirrored copies put every
# port cluster at the die centre, facing the spine.
set west $margin_x
set east [expr {$margin_x + $partition_width + $channel}]
set south $margin_y
set north [expr {$margin_y + $partition_height + $spine}]
foreach {name orient x y} [list u_branch0 R0 $west $north u_branch1 MY $east $north \
    u_branch2 MX $west $south u_branch3 R180 $east $south] {
  place_macro -macro_name $name -orientation $orient -location [list $x $y] -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# rows in the spine, the channel between the columns kept plain
set spine_bottom [expr {$south + $partition_height}]
set spine_top $north
# The rows next to a partition are cut too, since the Metal1 rail on their
# outer edge would overhang the partition's obstruction by half its width.
cut_rows -halo_width_x 0 -halo_width_y 1.0
set channel_left [expr {$west + $partition_width}]
set channel_right $east
create_blockage -region [list $channel_left $margin_y $channel_right $spine_bottom]
create_blockage -region [list $channel_left $spine_top $channel_right [expr {$die_height - $margin_y}]]

# Diode rows at both ends of the channel, under the ring and scan ports, so
# that each port's diode stands under its pin (flow/common/diodes.tcl), with
# the buffers of those ports beside them (flow/rake_top/clock.tcl): twelve
# rows hold the 22 south ports' diodes and buffers with room to spare. They
# take the place of the channel's own rows there. The channel's placement
# blockage covers them, and only those fixed cells go there.
set diode_rows 12
set site [[lindex [$block getRows] 0] getSite]
set row_gap [expr {4 * $site_width}]
set diode_sites [expr {int(($channel_right - $channel_left - 2 * $row_gap) / $site_width + 1e-6)}]
set reference [lindex [$block getRows] 0]
set reference_index [expr {round(([lindex [$reference getOrigin] 1] / double($dbu) - $margin_y) / $row_height)}]
set reference_orient [$reference getOrient]
set core_rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
set diode_band [expr {round(($diode_rows * $row_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < round($channel_left * $dbu) || [$box xMax] > round($channel_right * $dbu)} continue
  if {[$box yMin] < round($margin_y * $dbu) + $diode_band || [$box yMax] > round(($die_height - $margin_y) * $dbu) - $diode_band} {
    odb::dbRow_destroy $row
  }
}
for {set step 0} {$step < $diode_rows} {incr step} {
  foreach row_index [list $step [expr {$core_rows - 1 - $step}]] {
    set flipped [expr {$reference_orient eq "R0" ? "MX" : "R0"}]
    set orient [expr {($row_index - $reference_index) % 2 == 0 ? $reference_orient : $flipped}]
    odb::dbRow_create $block diode_row_$row_index $site \
      [expr {round(($channel_left + $row_gap) * $dbu)}] [expr {round(($margin_y + $row_index * $row_height) * $dbu)}] \
      $orient HORIZONTAL $diode_sites [$site getWidth]
  }
}
utl::info FLW 39 "[expr {2 * $diode_rows}] diode rows of $diode_sites sites at the ends of the channel"

# ports by edge, the ring and scan through the channel between the columns
set pins_west {}
set pins_east {}
set pins_north {}
set pins_south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  switch -glob $name {
    sym_* { lappend pins_east $name }
    ring_* { lappend pins_north $name }
    scan_* - test_mode { lappend pins_south $name }
    clk_core {}
    default { lappend pins_west $name }
  }
}
# The clock pin is a trunk pin: on Metal5 at the trunk width, level with the
# root gate's row, so that the trunk leaves it on a trunk layer.
source constraints/grade.tcl
set clock_y [expr {$spine_bottom + (floor($spine_rows / 2) + 0.5) * $row_height}]
place_pin -pin_name clk_core -layer Metal5 -location [list 0 $clock_y] \
  -pin_size [list 1.0 [lindex [dict get $grade_trunk Metal5] 0]] -force_to_die_boundary
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$spine_bottom + 5.0}] [expr {$spine_top - 5.0}]] -pin_names $pins_west
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$spine_bottom + 5.0}] [expr {$spine_top - 5.0}]] -pin_names $pins_east
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$channel_left + 2.0}] [expr {$channel_right - 2.0}]] -pin_names $pins_north
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$channel_left + 2.0}] [expr {$channel_right - 2.0}]] -pin_names $pins_south
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# root clock gate at the spine centre
set gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match *u_root_gate* [$inst getName]]} {
    set gate $inst
  }
}
if {$gate eq ""} {
  utl::error FLW 31 "no $clock_gate_cell under u_root_gate"
}
set gate_x [expr {round(($die_width / 2.0 - $margin_x) / $site_width) * $site_width + $margin_x}]
set gate_y [expr {$spine_bottom + floor($spine_rows / 2) * $row_height}]
set gate_orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == round($gate_y * $dbu)} { set gate_orient [$row getOrient] }
}
place_inst -name [$gate getName] -location [list $gate_x $gate_y] -orientation $gate_orient -status FIRM

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps across the die carry the supply pins, and TopMetal1 straps
# feed the spine's rails. The TopMetal1 phase puts the die centre midway
# between a VDD and a VSS strap, so that a pair fits in the channel between
# the columns. That pair joins the TopMetal2 straps of the north half, the
# spine and the south half, which the partitions' own pins do not.
set centre_offset [expr {$die_width / 2.0 - $margin_x - 18.9}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 \
  -offset [expr {$centre_offset - 75.6 * floor($centre_offset / 75.6)}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 9.8 -pitch [expr {$die_width / 2.0}] \
  -offset [expr {$die_width / 2.0 - $margin_x - 6.0}] -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0 -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions joined from TopMetal2 at their TopMetal1 pins
define_pdn_grid -macro -name partitions -cells rake_branch -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# grid checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 32 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# The ring and scan ports enter through the channel and run about 950 um to
# their buffers in the spine. On Metal2 such a run is joined to the buffer's
# gate before any diode, so every antenna round after routing left three
# of them over the ratio. Metal2 is closed over the channel, outside the
# port margin, and the runs take Metal4. The grid is built first, since
# its channel repair counts the obstruction as a blocked Metal2.
# The partition's abstract leaves its core margin open below Metal5, and a
# second ECO pass routed two scan inputs 950 um up that margin on Metal2,
# 5 um inside the partition's outline, where no antenna round could mend
# them. The obstruction therefore covers the margins that face the channel.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set branch_master [[$block findInst u_branch0] getMaster]
set margin_open 0.0
foreach box [$branch_master getObstructions] {
  if {[$box getTechLayer] ne $metal2} continue
  set margin_open [expr {max($margin_open, [$box xMin] / double($dbu), \
    ([$branch_master getWidth] - [$box xMax]) / double($dbu))}]
}
if {$margin_open <= 0.0 || $margin_open > 50.0} {
  utl::error FLW 33 [format "partition Metal2 obstruction leaves a margin of %.2f um" $margin_open]
}
utl::info FLW 34 [format "Metal2 closed over the channel and %.2f um of each partition's margin" $margin_open]
set diode_band [expr {$diode_rows * $row_height + 1.0}]
foreach {bottom top} [list [expr {$margin_y + $diode_band}] [expr {$spine_bottom - 5.0}] \
    [expr {$spine_top + 5.0}] [expr {$die_height - $margin_y - $diode_band}]] {
  odb::dbObstruction_create $block $metal2 [expr {round(($channel_left - $margin_open) * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($channel_right + $margin_open) * $dbu)}] [expr {round($top * $dbu)}]
}

file mkdir build/$design
write_db build/$design/floorplan.odb

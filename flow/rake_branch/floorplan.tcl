source flow/rake_branch/setup.tcl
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

# outline from the netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The clock tree, hold buffers and timing repair add to the cell area after
# placement, so the outline is sized for the routed partition. The first
# routed partition grew by 11.8% over the floorplan's cell area (runs/
# backend_branch.rst), and an allowance of 18% left it at 49.7%.
set growth 1.12
set utilization 0.52
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]

# 3:2 outline around that core, margins on the site and row grid
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set linear [expr {3.0 * $margin_y + 2.0 * $margin_x}]
set height [expr {($linear + sqrt($linear * $linear - 6.0 * (4.0 * $margin_x * $margin_y - $core_area))) / 3.0}]
set rows [expr {int(ceil(($height - 2.0 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set sites [expr {int(round((1.5 * $die_height - 2.0 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, planned utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAM placement
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
}
if {[llength $srams] != 3} {
  utl::error FLW 10 "expected three $sram_master instances, found [llength $srams]"
}
set sram [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set sram_gap 10.0

# The estimate SRAM is turned by R90, so that its pins face east into the
# logic and its Metal4 supply bars run east-west.
set estimate [lsearch -inline -glob $srams *u_est*]
place_macro -macro_name $estimate -orientation R90 -exact \
  -location [list $core_left [expr {$core_top - $sram_width}]]

set buffer1 [lsearch -inline -glob $srams *u_buf1*]
set buffer0 [lsearch -inline -glob $srams *u_buf0*]
set buffer1_left [expr {$core_right - $sram_width}]
set buffer0_left [expr {$buffer1_left - $sram_gap - $sram_width}]
place_macro -macro_name $buffer1 -orientation R0 -exact \
  -location [list $buffer1_left [expr {$core_top - $sram_height}]]
place_macro -macro_name $buffer0 -orientation R0 -exact \
  -location [list $buffer0_left [expr {$core_top - $sram_height}]]
foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.2f %.2f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# rows with a keep-out around the SRAMs
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# port cluster at the east end of the south edge
set pin_span 180.0
set clock_x [expr {$die_width - 20.0}]
# The clock pin is as wide as the trunk rule on Metal4 (grade set-up), so
# that the top's trunk meets it at full width.
source constraints/grade.tcl
set clock_pin_width [lindex [dict get $grade_trunk Metal4] 0]
place_pin -pin_name clk_core -layer Metal4 -location [list $clock_x 0] -pin_size [list $clock_pin_width 1.0] -force_to_die_boundary
set others {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk_core"} { lappend others $name }
}
set cluster_left [expr {$clock_x - $pin_span}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $cluster_left [expr {$clock_x - 2.0}]] -pin_names $others
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# partition clock gate beside the clock pin
set gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match *u_branch_gate* [$inst getName]]} {
    set gate $inst
  }
}
if {$gate eq ""} {
  utl::error FLW 11 "no $clock_gate_cell under u_branch_gate"
}
set gate_width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
set gate_x [expr {floor(($clock_x - $core_left - $gate_width) / $site_width) * $site_width + $core_left}]
set gate_orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == round($core_bottom * $dbu)} { set gate_orient [$row getOrient] }
}
place_inst -name [$gate getName] -location [list $gate_x $core_bottom] -orientation $gate_orient -status PLACED

# The gate is moved by whole sites until its CLK pin stands under the
# clk_core pin, so that the trunk drops from Metal4 straight onto it
# without a jog on a lower layer.
set port_box [[$block findBTerm clk_core] getBBox]
set port_centre [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set clk_box [[$gate findITerm CLK] getBBox]
set clk_centre [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]
set gate_x [expr {$gate_x + round(($port_centre - $clk_centre) / $site_width) * $site_width}]
place_inst -name [$gate getName] -location [list $gate_x $core_bottom] -orientation $gate_orient -status FIRM
set clk_box [[$gate findITerm CLK] getBBox]
puts [format "u_branch_gate CLK pin %.3f-%.3f um, clk_core pin %.3f-%.3f um" \
  [expr {[$clk_box xMin] / double($dbu)}] [expr {[$clk_box xMax] / double($dbu)}] \
  [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box xMax] / double($dbu)}]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid with supply pins on TopMetal1. The straps are phased from the
# west core edge, where the turned estimate SRAM sits, so that VDD straps
# cross both its VDDARRAY! band (west 73 um) and its VDD! band (east 39 um),
# and a VSS strap lies between them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 21.1 \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# upright SRAMs, Metal5 across their Metal4 bars
define_pdn_grid -macro -name sram_upright -cells $sram_master -orient {R0 R180 MX MY} \
  -grid_over_boundary -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 40.0 -spacing 18.0 -offset 10.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# The turned SRAM's bars run parallel to Metal5, so the TopMetal1 straps above
# reach them through via stacks. Straps of its own would form an island that
# only the top level could feed.
define_pdn_grid -macro -name sram_turned -cells $sram_master -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# grid checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 12 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

file mkdir build/$design
write_db build/$design/floorplan.odb

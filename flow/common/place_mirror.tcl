source flow/$::env(DESIGN)/setup.tcl
read_db build/$design/placed_legal.odb
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use
read_sdc $sdc(func)

optimize_mirroring
check_placement -verbose

# Macros inside the core, on the grid and apart. check_placement passes two
# overlapping SRAMs, so the macros are checked here.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 23 "[$inst getName] is unplaced or outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    utl::error FLW 24 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 25 "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on a net and on the grid
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 26 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# setup at the slow corner, ideal clocks
estimate_parasitics -placement
file mkdir build/$design/reports
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > build/$design/reports/place_setup.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

write_db build/$design/placed.odb
write_verilog build/$design/placed.v

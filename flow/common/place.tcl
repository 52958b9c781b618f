source flow/$::env(DESIGN)/setup.tcl
read_db build/$design/floorplan.odb
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Constraints are read with every warning made an error, so a name that
# matches nothing stops the flow here.
utl::teeStringBegin
read_sdc $sdc(func)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[?(WARNING|Warning|ERROR|Error).*$} $messages line]} {
  utl::error FLW 20 "constraints: $line"
}

# synthesis buffers out, ports buffered
set_dont_use $dont_use
remove_buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Target density ten points above the padded cells' share of the rows, so
# the cells spread over the whole core.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set padding [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth] + $padding) * [$master getHeight]}]
}
set density [expr {min(0.9, $cell_area / $row_area + 0.10)}]

# Every layer is blocked over a hardened partition, and the placer's
# congestion estimate counts that against each net whose box spans one, so
# the top is placed for timing alone.
set modes -timing_driven
if {$design eq "rake_branch"} {
  lappend modes -routability_driven
}
global_placement {*}$modes -density $density -pad_left 1 -pad_right 1
write_db build/$design/global.odb

# chains stitched by location
source flow/scan/stitch.tcl

# Unconstrained endpoints, loops and unclocked registers are checked once the
# chains are stitched, since the scan flops' SCD and SCE pins float until then.
utl::teeStringBegin
check_setup -verbose
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  utl::error FLW 21 "check_setup is not clean"
}

# electrical repair and legalization
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# A diode on every input port net, beside the cell that the port drives,
# legalized with the rest (flow/common/diodes.tcl).
source flow/common/diodes.tcl
port_diodes $clock_ports

# The port buffers of the ring and scan ports start in the top's plain
# channel, a partition's height from the nearest row of the spine, so the
# legalizer may move a cell that far.
detailed_placement -max_displacement {1200 1200}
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

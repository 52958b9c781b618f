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

# spare cells on a grid, off the chains
source flow/common/spares.tcl
place_spares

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

# diodes fixed at input ports, SRAM inputs and partition inputs
source flow/common/diodes.tcl
port_diodes $clock_ports
sram_diodes
partition_input_diodes
open_diode_rows

# The port buffers of the ring and scan ports start in the top's plain
# channel, a partition's height from the nearest row of the spine, so the
# legalizer may move a cell that far. The gates that partition outputs
# drive get their diodes at their legal places, legalized in turn.
detailed_placement -max_displacement {1200 1200}
if {[partition_sink_diodes]} {
  detailed_placement -max_displacement {1200 1200}
}
report_sink_diodes
# The mirroring breaks ties between nets of equal length in the order of
# their addresses in memory, which differ from build to build after this
# session's repair, so it runs in a session of its own on the database read
# afresh (flow/common/place_mirror.tcl).
write_db build/$design/placed_legal.odb

source flow/$::env(DESIGN)/setup.tcl
set stage_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
read_db build/$design/placed.odb
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
# The tree is built, balanced and repaired on estimates of its wires. The
# platform's clock wire values (2.49 ohm/um and 0.145 fF/um) have four times
# the resistance of Metal4, the lowest of the clock layers on which the
# trees are routed. On the layout of release 1.5 they put the top's gated
# registers 0.37 ns later on average than its extraction after routing did,
# and Metal4's values 0.04 ns (runs/release_1_6.rst), while the partitions
# that the top's trees are balanced against come with their routed views.
set_wire_rc -clock -layer Metal4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_dont_use $dont_use

# Scan enable and test mode are left free in the flow, so that their nets
# are buffered and the shift paths get hold repair. Both modes hold them by
# case analysis at sign-off, so no path from them is timed there either.
read_sdc $sdc(func)
set_false_path -from [get_ports {scan_en test_mode}]
unset_case_analysis [get_ports {scan_en test_mode}]

# trunk rule
source flow/common/trunk.tcl
source constraints/grade.tcl
create_trunk_rule $grade_trunk

# tree
source flow/$design/clock.tcl

source flow/common/leaf_depth.tcl
level_leaf_depths sg13g2_buf_2

# The tree builder can give a root more branches than the kit's fanout limit
# allows, where the upper levels of its H-tree fall together. Such a net is
# split by x into groups under new buffers.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
  set count [llength $loads]
  if {$count <= $grade_fanout} continue
  set groups [expr {int(ceil(double($count) / $grade_fanout))}]
  set keyed [lsort -integer -index 0 [lmap pin $loads { list [lindex [$pin getAvgXY] 1] $pin }]]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  for {set index 0} {$index < $groups} {incr index} {
    set group [lmap item [lrange $keyed [expr {$index * $count / $groups}] [expr {($index + 1) * $count / $groups - 1}]] { lindex $item 1 }]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex [$pin getAvgXY] 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex [$pin getAvgXY] 2 }]] / [llength $group]}]
    set name [$net getName]_split$index
    set buffer [odb::dbInst_create $block $master $name]
    set split [odb::dbNet_create $block $name]
    $split setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split
    foreach pin $group {
      $pin disconnect
      $pin connect $split
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 63 "[$net getName] split into $groups groups"
}

# Port budgets count from the built tree, so the constraints are read again
# with propagated clocks before any repair.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_false_path -from [get_ports {scan_en test_mode}]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

# repair at the slow aged and fast corners
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

source flow/common/diodes.tcl
restore_port_diodes
sram_clock_diodes
# Repair buffers on nets that cross a partition are put where the net runs,
# up to a partition's height from the nearest row. The gates that repair
# put on partition output nets get their diodes at their legal places.
detailed_placement -max_displacement {1200 1200}
if {[partition_sink_diodes]} {
  detailed_placement -max_displacement {1200 1200}
}
report_sink_diodes
# The mirroring breaks ties between nets of equal length in the order of
# their addresses in memory, which this session's repair leaves different
# from build to build, so it runs in a session of its own on the database
# read afresh (flow/common/cts_mirror.tcl).
write_db $stage_dir/cts_legal.odb

source flow/$::env(DESIGN)/setup.tcl
set stage $::env(STAGE)
set stage_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
set input [dict get {global cts trunks grouted detail trunks} $stage]
read_db $stage_dir/$input.odb
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_dont_use $dont_use

# scan enable and test mode free, as in the tree step
set ::clock_tree_built 1
read_sdc $sdc(func)
set_false_path -from [get_ports {scan_en test_mode}]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
file mkdir $stage_dir/reports

# Layer adjustments. Metal2 is the cells' pin layer and fills first, so it
# keeps the most room. The top's spine takes every partition port net at its
# centre, and with the partition's values there the router sent nets around
# the die (4.6 mm for one net), so the top keeps less in reserve.
set adjustments [dict get {
  rake_branch {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
  rake_top {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
} $design]
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$stage eq "global"} {
  # The trunk rule goes again on every trunk net, since repair after the
  # tree can split a net.
  source flow/common/trunk.tcl
  source constraints/grade.tcl
  create_trunk_rule $grade_trunk
  set trunks [level_trunk_nets]
  assign_trunk $trunks

  hold_trunks $trunks
  set trunk_guides [route_trunks_high $trunks $max_routing_layer]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer

  global_route -congestion_iterations 50 -congestion_report_file $stage_dir/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # repair on the routed estimate
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.03 -repair_tns 100
  repair_timing -hold -hold_margin 0.03

  source flow/common/diodes.tcl
  restore_port_diodes
  # repair buffers over a partition move to the nearest row; new gates on
  # partition output nets get their diodes there
  detailed_placement -max_displacement {1200 1200}
  if {[partition_sink_diodes]} {
    detailed_placement -max_displacement {1200 1200}
  }
  report_sink_diodes
  global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair.rpt

  # antennas
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_antennas

  # Fill goes in before detailed routing, without decap, since the router
  # then sees the final rows.
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  estimate_parasitics -global_routing
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $stage_dir/reports/grt_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $stage_dir/reports/grt_hold.rpt
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  restore_trunk_guides $trunk_guides
  write_db $stage_dir/grouted.odb
} elseif {$stage eq "trunks"} {
  # The trunk nets alone, in a session of their own: the detailed router
  # keeps its model of the design from its first run in a session, with
  # the nets that were hidden then as special nets.
  source flow/common/trunk.tcl
  route_trunks_alone [level_trunk_nets] $stage_dir/reports/route_trunks_drc.rpt
  write_db $stage_dir/trunks.odb
} else {
  source flow/common/trunk.tcl
  set trunks [level_trunk_nets]
  set held [hold_trunk_wires $trunks]
  detailed_route -output_drc $stage_dir/reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1

  # Long nets that the router changed can break the antenna rule again. The
  # fill leaves no room for diodes, so it is taken out around the repair.
  # A repair's own rerouting can break the rule on another net, so it is
  # repeated, up to five rounds, with a larger margin each round.
  for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
    utl::info FLW 70 "antenna repair after detailed routing, round $round"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {10 + 10 * $round}]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $stage_dir/reports/route_drc.rpt \
      -droute_end_iter 64 -verbose 1
  }
  check_antennas
  free_trunk_wires $trunks $held
  source constraints/grade.tcl
  widen_trunk_tapers [level_trunk_nets] $stage_dir/reports/trunk_taper.def
  write_db $stage_dir/routed.odb
}

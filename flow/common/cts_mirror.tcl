source flow/$::env(DESIGN)/setup.tcl
set stage_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
read_db $stage_dir/cts_legal.odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_dont_use $dont_use

set ::clock_tree_built 1
read_sdc $sdc(func)
set_false_path -from [get_ports {scan_en test_mode}]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
file mkdir $stage_dir/reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $stage_dir/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $stage_dir/reports/cts_hold.rpt
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $stage_dir/cts.odb

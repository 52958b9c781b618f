source flow/$::env(DESIGN)/setup.tcl
set stage_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
set final_dir $stage_dir/final
file mkdir $final_dir

read_db $stage_dir/eco.odb
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
define_process_corner -ext_model_index 0 nominal
global_connect

# scan port buffers without a bus index in their names (flow/common/names.tcl)
source flow/common/names.tcl
rename_scan_port_buffers $block

# The routing obstructions over the top's channel served the router only,
# and the layout carries none.
foreach obstruction [$block getObstructions] {
  utl::info FLW 50 "routing obstruction on [[[$obstruction getBBox] getTechLayer] getName] removed"
  odb::dbObstruction_destroy $obstruction
}

# A trunk's drop onto a partition's pin lies on the pin's centre line, so
# that the widened drop covers the pin and no more.
source flow/common/pin_drops.tcl
utl::info FLW 94 "[center_block_pin_drops $final_dir/pin_drops.def] trunk drops moved onto block pins"

# database, netlist and layout exchange
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_db $stage_dir/final.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_masters $final_dir/$design.v
write_verilog -remove_cells $fill_masters -include_pwr_gnd $final_dir/${design}_power.v

# The kit's extraction rules hold one model, so one nominal SPEF serves
# every corner, each read with its capacitance scaled as in sign-off
# (kit.tcl, corner_spef).
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $final_dir/$design.spef

# timing at each corner on the extracted wires
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
read_corner_spefs $final_dir/$design.spef $corners
write_sdc -no_timestamp $final_dir/$design.sdc
file mkdir $stage_dir/reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $stage_dir/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $stage_dir/reports/final_hold.rpt
report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

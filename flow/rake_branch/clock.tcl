# trunk from the port to u_branch_gate
set gate [$block findInst u_branch_gate.u_cell]
if {$gate eq "NULL"} {
  utl::error FLW 61 "no u_branch_gate.u_cell"
}
assign_trunk [trunk_nets [$gate findITerm CLK]]

# tree below the gate
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -apply_ndr none -dont_use_dummy_load

# The tree's root stands at the centre of the registers, 700 um from the
# gate, and the one-size gate can't drive that wire within the clock slew
# limit, so the root wire is buffered.
repair_clock_nets -max_wire_length 400

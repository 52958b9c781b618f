# trunk from the port to u_branch_gate
assign_trunk [level_trunk_nets]

# tree below the gate
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -apply_ndr none -dont_use_dummy_load

# The tree's root stands at the centre of the registers, 700 um from the
# gate, and the one-size gate can't drive that wire within the clock slew
# limit, so the root wire is buffered.
repair_clock_nets -max_wire_length 400

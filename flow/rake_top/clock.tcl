set root_gate [$block findInst u_root_gate.u_cell]
if {$root_gate eq "NULL"} {
  utl::error FLW 62 "no u_root_gate.u_cell"
}

# The spine is 2.9 mm long, so the tree's wires are buffered every 100 um
# within the tree. Long-wire repair after the tree would add buffers to some
# leaves only and spread the arrivals.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load

# trunk from the port through u_root_gate to each partition
assign_trunk [level_trunk_nets]

# The tree's buffers on trunk nets stand within a routing cell of the root
# gate and of each other; they are moved apart, so that every trunk pin is
# reached from the trunk layers by its own via stack. The legalization after
# repair keeps them where they are put, within a site or a row.
spread_trunk_cells [level_trunk_nets]

# antenna diodes of the trunk nets and of the ring clock port
trunk_diodes [level_trunk_nets]
clock_port_diodes {ring_clk}

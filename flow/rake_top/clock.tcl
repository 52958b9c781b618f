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

# Planned delay ahead of the top's register trees. The tree builder balances
# the top's registers against the partitions' views, whose clock latency
# comes out below the routed partitions' own: in the clean-checkout build of
# release 1.0 the top's registers were clocked from 2.712 ns (early) and the
# partitions' from 2.791 ns, and the skew over both levels was 0.728 ns
# against 0.7 ns (runs/release.rst). One sg13g2_buf_8 ahead of the root of
# each register tree (the free one and the one behind u_root_gate) moves
# every top register later by one buffer, about 0.1 ns at the slow aged
# corner, which the same build, patched after routing, read as 0.674 ns.
# It goes in here, ahead of repair and routing, so that both see it.
foreach root {clkbuf_regs_0_clk_core clkbuf_regs_1_clk_core} index {0 1} {
  set root_inst [$block findInst $root]
  if {$root_inst eq "NULL"} {
    utl::error FLW 51 "no register tree root $root"
  }
  # insert_buffer appends a number to the names that it is given, so the
  # buffer and its net are renamed after it.
  set made [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $root/A] \
    -buffer_name clkdelay_regs_$index -net_name clkdelay_regs_net_$index]
  set delay_inst [$block findInst [get_full_name $made]]
  if {$delay_inst eq "NULL" || [[[$root_inst findITerm A] getNet] getName] ne [[[$delay_inst findITerm X] getNet] getName]} {
    utl::error FLW 52 "planned delay ahead of $root not inserted"
  }
  $delay_inst rename clkdelay_regs_$index
  set delay_net [[$delay_inst findITerm X] getNet]
  $delay_net rename clkdelay_regs_net_$index
  $delay_net setSigType CLOCK
  utl::info FLW 53 "planned delay clkdelay_regs_$index ahead of $root"
}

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
open_diode_rows

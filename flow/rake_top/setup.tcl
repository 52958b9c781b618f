source flow/common/kit.tcl
source flow/common/design.tcl

set design rake_top
set rtl_files [design_files $design]
set rtl_blackboxes {rake_branch}
set macros [list rake_branch]

# the partition's abstract and timing views, written by its own flow
set partition_dir build/rake_branch/abstract
set partition_lef $partition_dir/rake_branch.lef

# libraries and views
set lefs [list $tech_lef $cell_lef $partition_lef]
foreach corner $corners {
    set libs($corner) [list $cell_lib($corner) $partition_dir/rake_branch_$corner.lib]
}

# clocks and constraints
set clock_ports {clk_core ring_clk}
set clock_period(clk_core) 7.5
set clock_period(ring_clk) 40.0
set sdc(func) constraints/rake_top_func.sdc
set sdc(shift) constraints/rake_top_shift.sdc

# synthesis
set abc_delay_ps 5000
set kept_modules {cell_sync cell_reset_sync cell_clock_gate}

# scan chains: port bit and clock; bits 0 to 15 belong to the partitions
set scan_chains {16 clk_core 17 clk_core 18 clk_core 19 ring_clk}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {*stage1_reg *stage2_reg}

# layers
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set supply_pin_layer TopMetal2

source flow/common/kit.tcl
source flow/common/design.tcl

set design rake_branch
set rtl_files [design_files $design]
set rtl_blackboxes {}
set macros [list $sram_master]

# libraries and views
set lefs [list $tech_lef $cell_lef $sram_lef]
foreach corner $corners {
    set libs($corner) [list $cell_lib($corner) $sram_lib($corner)]
}

# clocks and constraints
set clock_ports {clk_core}
set clock_period(clk_core) 7.5
set sdc(func) constraints/rake_branch_func.sdc
set sdc(shift) constraints/rake_branch_shift.sdc

# synthesis
# the delay target leaves room for the aged derate (1.113), the uncertainty,
# the flop and scan mux overheads and the wires, out of 7.5 ns
set abc_delay_ps 5000
set kept_modules {cell_clock_gate}

# scan chains: port bit and clock
set scan_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {*stage1_reg *stage2_reg}

# layers
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layer TopMetal1

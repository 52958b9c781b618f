create_clock -name clk_core -period 50.0 [get_ports clk_core]

# shift holds scan enable and test mode high, and the reset released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

source constraints/rake_branch.sdc

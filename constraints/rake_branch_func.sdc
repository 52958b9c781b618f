create_clock -name clk_core -period 7.5 [get_ports clk_core]

# test controls stay low in function
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rake_branch.sdc

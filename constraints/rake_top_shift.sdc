create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# shift holds scan enable and test mode high, and both resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source constraints/rake_top.sdc
